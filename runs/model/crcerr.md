# Lone CRC errors on the reference (A and B)

Model sources: sha256 prefix `5708deed3515b213` (see the README), which gave the same logs
as sources `0c16ded9f2265614`. The schedule table compares them with sources
`d284f6037ae7608e`. This run's command:

```
build/model/adapt/adapt_run crcerr A     # and B
build/model/adapt/adapt_run crcerr A --without-fix
```

Setup as the cold-start run, 30 ms. From 12 ms on, one reference word is marked
stale every 50 µs, and every tenth event marks three words in a row, as a CRC
error on the reference link does. The rule under test counts a lost reference
only after four stale words in a row on one reference group (the count that
drops a link), and a window that holds a shorter stale run is neither judged
nor used for an update. Without the fix any stale word in a window is a lost
reference, as the first version of the supervisor rules had it.

| Figure (20 ms to end) | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| error events | 360 | 360 | 360 | 360 |
| restores after the first error | 1 | 0 | 180 | 0 |
| analog, minimum | 22.17 dB | 31.70 dB | 21.79 dB | 28.66 dB |
| digital stage, minimum | 0.00 dB | 20.97 dB | 0.00 dB | 23.92 dB |
| total, minimum | 22.17 dB | 53.34 dB | 21.79 dB | 52.59 dB |

Without the fix the first error bypasses the canceller and restores the taps,
and in B every second error does it again (the error in between falls into the
re-measure, which only starts its snapshot again). With the fix the branch keeps its 45 dB
through 360 errors. The top level counts the same run of four stale words
before it reports a lost reference (`LOST_REF` in `STATUS`).

## Tap controller schedule change

Under the engine schedule (README) the re-measure's snapshot close acts 1,167 slots
(19 µs) later. In B without the fix the re-measure then still runs when the next error
comes 50 µs after the restore request, so only every second error restores (360 before,
180 now). The runs with the fix changed by less than 0.7 dB.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| restores after the first error | 1 → 1 | 0 → 0 | 360 → 180 | 0 → 0 |
| analog, minimum | 22.25 → 22.17 dB | 32.40 → 31.70 dB | 21.79 → 21.79 dB | 28.65 → 28.66 dB |
| digital stage, minimum | 0.00 → 0.00 dB | 21.16 → 20.97 dB | 0.00 → 0.00 dB | 23.98 → 23.92 dB |
| total, minimum | 22.25 → 22.17 dB | 53.86 → 53.34 dB | 21.79 → 21.79 dB | 52.65 → 52.59 dB |
