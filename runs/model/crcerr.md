# Lone CRC errors on the reference (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`.
This run's command:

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
| restores after the first error | 1 | 0 | 359 | 0 |
| analog, minimum | 22.19 dB | 32.40 dB | 21.86 dB | 28.62 dB |
| digital stage, minimum | 0.00 dB | 20.84 dB | 0.00 dB | 23.89 dB |
| total, minimum | 22.19 dB | 53.58 dB | 21.86 dB | 52.54 dB |

Without the fix the first error bypasses the canceller and restores the taps,
and in B every later error does it again. With the fix the branch keeps its 45 dB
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

## Estimator snapshots and kernel bounds

With the estimator's snapshots (README) the re-measure after a restore holds only windows
that start after the restore is done, and its close acts at `kSolveSlots`. In B without
the fix the re-measure is then over before the next error 50 µs later, so every error
restores again (359 after the first, 180 before). The runs with the fix changed by at most
0.70 dB.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| restores after the first error | 1 → 1 → 1 | 0 → 0 → 0 | 180 → 359 → 359 | 0 → 0 → 0 |
| analog, minimum | 22.17 → 22.30 → 22.19 dB | 31.70 → 32.41 → 32.40 dB | 21.79 → 21.86 → 21.86 dB | 28.66 → 28.63 → 28.62 dB |
| digital stage, minimum | 0.00 → 0.00 → 0.00 dB | 20.97 → 20.61 → 20.84 dB | 0.00 → 0.00 → 0.00 dB | 23.92 → 23.95 → 23.89 dB |
| total, minimum | 22.17 → 22.30 → 22.19 dB | 53.34 → 53.37 → 53.58 dB | 21.79 → 21.86 → 21.86 dB | 52.59 → 52.60 → 52.54 dB |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
