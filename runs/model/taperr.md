# Tap phase errors up to 180 degrees (A and B)

Model sources: sha256 prefix `5708deed3515b213` (see the README), which gave the same logs
as sources `0c16ded9f2265614`. The schedule table compares them with sources
`d284f6037ae7608e`. This run's command:

```
build/model/adapt/adapt_run taperr A --csv build/model/adapt/runs/taperr_A.csv
build/model/adapt/adapt_run taperr B --csv build/model/adapt/runs/taperr_B.csv
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not committed).

Setup as the cold-start run with tap path phase errors of 180, -150, 95 and -120 degrees
(branch 1 of A mirrored), gain errors of +3, -3, +2 and -2.5 dB and quadrature errors of
+/-5 degrees.

| Figure (20 ms to end) | A branch 0 | A branch 1 | B | Target |
| --- | --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.50 ms | 3.25 ms | 3.00 ms | 20 ms |
| analog, minimum | 32.40 dB | 32.57 dB | 28.17 dB | 25 dB |
| digital stage, minimum | 21.52 dB | 20.96 dB | 24.36 dB | 20 dB |
| total, minimum | 54.37 dB | 54.88 dB | 52.56 dB | 45 dB |
| convergence reported | 10.51 ms | 9.28 ms | 6.38 ms | 20 ms |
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
