# Tap phase errors up to 180 degrees (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`.
This run's command:

```
build/model/adapt/adapt_run taperr A --csv build/model/adapt/runs/taperr_A.csv
build/model/adapt/adapt_run taperr B --csv build/model/adapt/runs/taperr_B.csv
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run with tap path phase errors of 180, -150, 95 and -120 degrees
(branch 1 of A mirrored), gain errors of +3, -3, +2 and -2.5 dB and quadrature errors of
+/-5 degrees.

| Figure (20 ms to end) | A branch 0 | A branch 1 | B | Target |
| --- | --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.50 ms | 3.00 ms | 2.50 ms | 20 ms |
| analog, minimum | 32.47 dB | 32.74 dB | 28.12 dB | 25 dB |
| digital stage, minimum | 21.49 dB | 20.94 dB | 24.39 dB | 20 dB |
| total, minimum | 54.95 dB | 54.86 dB | 52.71 dB | 45 dB |
| convergence reported | 10.66 ms | 9.11 ms | 6.22 ms | 20 ms |
| restores | 0 | 0 | 0 | 0 |

Met in both variants. The response measurement absorbs any phase and gain error, so
convergence is as fast as with small errors.

## Tap controller schedule change

On sources `d284f6037ae7608e` A branch 1 missed the digital stage's 20 dB share by 0.02 dB
in one burst interval. Under the engine schedule (README) the same interval passes:

```
before  1,35.750,33.99,53.98,1,track,34.60,34.11,-38.0
after   1,35.750,33.91,55.04,1,track,34.34,33.89,-38.0
```

The analog stage is at 34 dB there, and the digital canceller's floor in a -38 dBFS burst
at `MU_SHIFT` 17 is about 54 dB total, so the share sits at 20 dB within a few tenths
either way. The pass is of that size and says nothing about a fix of the floor.

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.50 → 4.50 ms | 3.00 → 3.25 ms | 2.50 → 3.00 ms |
| analog, minimum | 32.41 → 32.40 dB | 32.79 → 32.57 dB | 28.15 → 28.17 dB |
| digital stage, minimum | 20.68 → 21.52 dB | 19.98 → 20.96 dB | 24.62 → 24.36 dB |
| total, minimum | 54.40 → 54.37 dB | 53.98 → 54.88 dB | 52.98 → 52.56 dB |
| convergence reported | 10.41 → 10.51 ms | 8.93 → 9.28 ms | 6.02 → 6.38 ms |

## Estimator snapshots and kernel bounds

With the estimator's snapshots alone (README) A branch 1 missed the digital stage's share
again, at 19.88 dB, in the same burst interval as on sources `d284f6037ae7608e`:

```
before  1,35.750,33.99,53.98,1,track,34.60,34.11,-38.0     (d284f6037ae7608e)
after   1,35.750,33.93,53.82,1,track,34.66,34.07,-38.0     (1bd425a8056edc7c)
```

The analog stage is at about 34 dB in a -38 dBFS burst there, where the digital
canceller's floor holds the total at about 54 dB, so the share sits at 20 dB within a few
tenths either way. With the kernel bounds as well the branch meets it at 20.94 dB. The pass
is of that size, like the one on the schedule change, and says nothing about a fix of the
floor.

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.50 → 4.50 → 4.50 ms | 3.25 → 3.00 → 3.00 ms | 3.00 → 2.50 → 2.50 ms |
| analog, minimum | 32.40 → 32.42 → 32.47 dB | 32.57 → 32.72 → 32.74 dB | 28.17 → 28.12 → 28.12 dB |
| digital stage, minimum | 21.52 → 21.27 → 21.49 dB | 20.96 → 19.88 → 20.94 dB | 24.36 → 24.33 → 24.39 dB |
| total, minimum | 54.37 → 55.02 → 54.95 dB | 54.88 → 53.82 → 54.86 dB | 52.56 → 52.47 → 52.71 dB |
| convergence reported | 10.51 → 10.46 → 10.66 ms | 9.28 → 8.96 → 9.11 ms | 6.38 → 6.06 → 6.22 ms |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
