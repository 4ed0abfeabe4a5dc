# Restore from the largest distance, frame in flight, slowest oscillator (A and B)

Model sources: sha256 prefix `0c16ded9f2265614` (see the README). The schedule table
compares them with sources `d284f6037ae7608e`. The earlier "before" figures in the text come
from sources `e908f421e3e5f141`. This run's command:

```
build/model/adapt/adapt_run restore A
build/model/adapt/adapt_run restore B
```

Setup: oscillator at 85 % of nominal (23.95 MHz), the window with the least planned
slack (256 slots, `N` = 3), step limit 128, `DITHER` at its legal maximum of 24,
divergence margin 12 dB so that the push is not caught first. From 9 ms every tracking
update is replaced by +128 on every code, so the taps walk to the reach (3 x 128 minus the
dither) and are held there. A 60-degree step of the main leakage path makes the
divergence, at 16 event times from 12 ms, each one window and a sixteenth later than the
last, so the events cover every window of a dither pair and every sixteenth of a window.

```
window  256 slots: reach 3, detection 9.50 us, planned restore 81.63 us
event + 26.6 us: request 7.92 us after, 3 updates from 360 codes, done 62.52 us after the event   (A)
event + 48.7 us: request 6.63 us after, 3 updates from 336 codes, done 71.65 us after the event, frame in flight   (B)
```

| Figure | A | B | Target |
| --- | --- | --- | --- |
| restores in the sweep | 10, missed | 16 | 16 |
| largest distance at restore start | 360 codes | 336 codes, missed | 3 x 128 |
| a request met a frame in flight | no, missed | yes | yes |
| worst event to settled | 62.52 µs | 71.65 µs | 100 µs |
| steps above the limit | 0 | 0 | 0 |

Missed. Every restore that the sweep observed settled within 72 µs, but in neither variant
does the sweep reach its worst case any more (next section). The history below explains
how the sweep came to depend on the phase of the push. The sweep was 12 events 2.7 µs apart with a dither of 16. It covered 30 µs, less
than one dither pair, and a frame was in flight in two of them only by the phase of the
tracking at 12 ms. After the changes to the tracking that phase moved and no request met a
frame, so the sweep now spans a whole pair. The measured worst is below the planned
81.6 µs because the event fired the rule in its own window here, not only in the next one.
The held-divergence rule now restores the pushed taps during the walk, which moves the
push's phase at 12 ms and with it the events that meet a frame in flight. On sources
`d284f6037ae7608e` the worst in B, 74.85 µs, was a request at 384 codes that met a frame in
flight, still under the plan. Unchecked: the lost-reference
path at this distance (fault run c covers it at 336 codes).

## Tap controller schedule change

Under the engine schedule (README) the push's held divergences come at other times. In A
the second one falls at 12.040 ms, inside the sweep (12.000 to 12.066 ms). The six events
from +44.3 µs on met the branch while it restored or re-measured after its own divergence,
so no restore followed the event itself, and none of the ten requests that did follow met
a frame in flight. In B every event restored, but the push stood at 208 or 336 codes from
the last good codes when the events came, not at the full reach of 384.

```
    12.040 ms  branch 0  trigger: divergence          (A, offsets +39.8 and +44.3 us, copy of the driver with its log on)
    12.094 ms  branch 0  restore done: 3 updates, largest step 128, 54.6 us after request
```

| Figure | A | B |
| --- | --- | --- |
| restores in the sweep | 16 → 10 | 16 → 16 |
| largest distance at restore start | 384 → 360 codes | 384 → 336 codes |
| a request met a frame in flight | yes → no | yes → yes |
| worst event to settled | 64.17 → 62.52 µs | 74.85 → 71.65 µs |

The three checks stay in as misses. The restore itself is not slower. The sweep no longer
shows the worst case (a request at the full reach that meets a frame in flight), so the
100 µs budget is shown here only up to 360 codes in A and 336 codes in B. The likely fix
is to start the sweep from the first update held at the reach, as fault run c does for its
loss of lock, so that the run no longer depends on the tracking's phase at 12 ms. It was
not made here.
