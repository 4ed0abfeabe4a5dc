# Restore from the largest distance, frame in flight, slowest oscillator (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`, and the table of the fix compares those with sources
`0c16ded9f2265614` and `d284f6037ae7608e`. This run's command:

```
build/model/adapt/adapt_run restore A
build/model/adapt/adapt_run restore B
```

Setup: oscillator at 85 % of nominal (23.95 MHz), the window with the least planned
slack (256 slots, `N` = 3), step limit 128, `DITHER` at its legal maximum of 24,
divergence margin 12 dB so that the push is not caught first. From 9 ms every tracking
update is replaced by +128 on every code, so the taps walk to the reach (3 x 128 minus the
dither) and are held there. A first run without the event finds the first update held at
the reach. The sweep then places a 60-degree step of the main leakage path at 16 event
times from that update, each one window and a sixteenth later than the last, so the events
cover every window of a dither pair and every sixteenth of a window. Each sweep run must
show its hold beginning at the same time, and no held divergence of the push before the
event's restore.

```
push held at the reach from 9.716 ms, its own held divergence at 12.069 ms                          (A)
event +  0.0 us: request 6.03 us after, 3 updates from 384 codes, done 72.24 us after the event, frame in flight   (A)
push held at the reach from 9.528 ms, its own held divergence at 10.387 ms                          (B)
event +  0.0 us: request 6.04 us after, 3 updates from 384 codes, done 72.25 us after the event, frame in flight   (B)
```

| Figure | A | B | Target |
| --- | --- | --- | --- |
| restores in the sweep | 16 | 16 | 16 |
| largest distance at restore start | 384 codes | 384 codes | 3 x 128 |
| requests that met a frame in flight | 4 | 4 | at least 1 |
| worst event to settled | 72.24 µs | 72.25 µs | 100 µs |
| steps above the limit | 0 | 0 | 0 |

Met. The worst case in both variants is the first event. Its request meets the update that
brought every code to the reach, eight frames long, and the restore then needs three
updates of 17.53 µs from 384 codes. It stays 9.4 µs under the planned 81.63 µs because the
request came 6.03 µs (A) and 6.04 µs (B) after the event instead of the worst 9.50 µs, and
part of the frame in flight had already gone. Unchecked: the lost-reference path at this
distance (fault run c covers it at 336 codes).

## Cause of the earlier misses

On sources `0c16ded9f2265614` the sweep started at a fixed 12 ms. The held-at-reach rule
restores the push eight updates after its first hold, the re-measure takes a new baseline,
and the push walks out again, so the branch cycles between walking, holding and restoring
every 1.7 ms in A and 1.3 ms in B. What the events met at 12 ms depended on that cycle's
phase. In A the push's second held divergence came at 12.040 ms, inside the sweep. The
events from +44.3 µs on found the branch restoring or re-measuring, so no restore followed
them, and the restore counted for the event at +39.8 µs was the push's own (its request
came 0.03 µs after the event). In B the push had been restored at 11.615 ms and was
walking out again, so the events found it 208 or 336 codes from the last good codes.

```
    10.308 ms  branch 0  trigger: divergence          (A, event +44.3 us, copy of the driver with its log on)
    12.040 ms  branch 0  trigger: divergence
    11.615 ms  branch 0  trigger: divergence          (B, event +0.0 us)
    12.005 ms  branch 0  trigger: divergence
event +  0.0 us: request 5.33 us after, 2 updates from 208 codes, done 42.39 us after the event
```

## Fix

The run driver now places the events from the first update held at the reach, as fault run
c does for its loss of lock. On sources `5708deed3515b213` that update came at 9.60 ms in
A and 9.52 ms in B, and the push's own held divergence 0.71 ms and 0.77 ms later, well
after the sweep and its restores. Because the leakage step acts only from its own time,
the run without the event gives the hold time exactly, and each sweep run checks it again.
A restore that follows a held divergence of the push is no longer counted for the event.
The design is unchanged, and no check was eased.

The three new checks were seen to fail on planted copies of the driver, run in A. With
the sweep back at 12 ms, six checks missed, because in all 16 runs the hold had begun
elsewhere and a held divergence of the push came first, so no restore was counted. With
the events 0.2 ms before the hold, the hold moved in all 16 runs and the largest distance
fell to 232 codes. With the push started after the end of the run without the event, no
hold was found.

| Figure | A | B |
| --- | --- | --- |
| restores in the sweep | 16 → 10 → 16 | 16 → 16 → 16 |
| largest distance at restore start | 384 → 360 → 384 codes | 384 → 336 → 384 codes |
| a request met a frame in flight | yes → no → yes | yes → yes → yes |
| worst event to settled | 64.17 → 62.52 → 72.24 µs | 74.85 → 71.65 → 72.25 µs |
| steps above the limit | 0 → 0 → 0 | 0 → 0 → 0 |

The columns run from sources `d284f6037ae7608e` through `0c16ded9f2265614` to
`5708deed3515b213`. The 10 restores of A on `0c16ded9f2265614` include the push's own at
+39.8 µs. The worst figure rose because the sweep now meets the eight-frame update that
brings the codes to the reach, which the sweep at 12 ms never met.

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) the first update held at the
reach came 0.12 ms (A) and 0.01 ms (B) later, and the push's own held divergence 2.35 ms
and 0.86 ms after it. The request of the first event came 6.03 µs (A) and 6.04 µs (B)
after the event. The sweep meets the same eight-frame update, and the worst restore is
unchanged at 72.24 and 72.25 µs.

| Figure | A | B |
| --- | --- | --- |
| first update held at the reach | 9.60 → 9.53 → 9.72 ms | 9.52 → 9.49 → 9.53 ms |
| restores in the sweep | 16 → 16 → 16 | 16 → 16 → 16 |
| largest distance at restore start | 384 → 384 → 384 codes | 384 → 384 → 384 codes |
| worst event to settled | 72.24 → 72.24 → 72.24 µs | 72.25 → 72.25 → 72.25 µs |
| steps above the limit | 0 → 0 → 0 | 0 → 0 → 0 |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
