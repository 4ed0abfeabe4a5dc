# Cold-start sequence under uplink bursts (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`. The
"before" figures of the cause come from sources `0839d468e8d71e21`. This run's command:

```
build/model/adapt/adapt_run coldseq A --csv build/model/adapt/runs/coldseq_A.csv
build/model/adapt/adapt_run coldseq B --csv build/model/adapt/runs/coldseq_B.csv
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run with uplink bursts placed over the baseline, the response
measurement and the ramp (0.05 to 1.2, 2.0 to 3.5, 5.0 to 7.5 and 9.0 to 11.0 ms), then
random bursts.

| Figure (20 ms to end) | A branch 0 | A branch 1 | B | Target |
| --- | --- | --- | --- | --- |
| analog stays at or above 25 dB from | 5.75 ms | 5.50 ms | 5.25 ms | 20 ms |
| convergence reported | 11.97 ms | 11.78 ms | 8.93 ms | 20 ms |
| canceller leaves bypass | 12.07 ms | 11.88 ms | 8.99 ms | after convergence |
| analog, minimum | 32.66 dB | 32.44 dB | 28.73 dB | 25 dB |
| digital stage, minimum | 21.29 dB | 20.61 dB | 24.00 dB | 20 dB |
| total, minimum | 55.84 dB | 54.44 dB | 53.56 dB | 45 dB |
| restores after the cold start | 0 | 0 | 0 | 0 |
| cold starts after the first | 0 | 0 | 0 | 0 |
| step snapshots taken again | 35 | 33 | 61 | at most 64 |

Met in both variants. Against sources `0839d468e8d71e21` the cold start takes longer,
because step snapshots buried in a burst are taken again, and it still reports convergence
well inside 20 ms. In B 61 of the 64 allowed step snapshots were taken again.

## Cause

The response matrix was measured inside the bursts. Its columns then carry errors as large
as the responses of the code directions that the four taps hardly excite (of the eight
code directions over the occupied band, two are strong, two moderate and four close to
null). The tracking solve took those errors for real responses, and its fixed point along
them lay far away, so the codes drifted at a steady rate while the residual worsened
slowly. In A branch 1 code 7 went from -440 to +20,221 between 3.5 and 17 ms, the entries
stopped being good, the reach held the taps for 64 updates and a new cold start bypassed
the canceller. In B code 4 reached the rail at 20.25 ms, which is the 44.5 dB interval.

```
before  1,3.500,26.60,...,-6855,967,-5406,-4614,-5046,2967,-1936,-440
before  1,17.000,29.24,...,5062,8736,-11031,-23548,-24877,-1834,4183,20189
before  0,20.250,29.89,45.02,...,-10385,-764,-15647,13698,-32752,-6610,853,18796    (B)
after   1,17.000,32.15,57.66,...,-9902,938,-3146,-2784,-4253,3453,-1008,-1185
after   0,20.250,28.66,55.97,...,-11889,903,-3394,-5155,-3039,1635,-602,550         (B)
```

## Fix

Three attempts, all on the tracking solve and the measurement:

1. A load toward an anchor that follows the codes only where the pair's spectrum excites
   them (one pass). The drift went on, because the burst errors made the weak directions
   look as strong as the load.
2. The load raised to 16 times the column noise floor, estimated from the uncorrelated
   power of the step snapshots, and four follow passes. The drift stopped, but with a
   matrix measured in bursts the analog stage stayed at 25 dB in A and 20 to 23 dB in B.
3. In addition, a step snapshot whose `total` exceeds four times its `rho` is taken again,
   at most 64 times per cold start. With clean columns the moderate directions are
   trusted again and the noise-floor directions stay held. This is the design now.

Attempts 1 and 2 ran on intermediate models whose sources were not kept. A proposal to
keep the canceller active at a hold-limit reconvergence was not built, because the hold
limit is no longer reached in any run. A hold-limit cold start still bypasses the
canceller until convergence, which would miss 45 dB for about 1.5 ms if it occurs.

Unchecked: uplink strong for longer than the 64 retaken snapshots last (4.3 ms in A,
2.1 ms in B), after which the measurement goes on with noisy columns and only the raised
load protects the tracking.

## Tap controller schedule change

Under the engine schedule (README) every snapshot close acts 1,167 slots late, so the step
snapshots fall on other parts of the bursts. Branch 0 of A took 36 step snapshots again
instead of 42, and branch 1 reported convergence 0.4 ms later.

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog stays at or above 25 dB from | 6.00 → 5.75 ms | 5.50 → 5.75 ms | 5.00 → 5.50 ms |
| convergence reported | 11.88 → 11.88 ms | 11.43 → 11.85 ms | 8.22 → 8.55 ms |
| analog, minimum | 32.70 → 32.72 dB | 32.79 → 32.35 dB | 28.63 → 28.61 dB |
| digital stage, minimum | 20.68 → 20.90 dB | 20.44 → 20.84 dB | 24.36 → 24.55 dB |
| total, minimum | 55.23 → 55.48 dB | 54.35 → 54.69 dB | 53.71 → 53.62 dB |
| step snapshots taken again | 42 → 36 | 36 → 36 | 64 → 64 |

Every check still passes.

## Estimator snapshots and kernel bounds

With the estimator's snapshots (README) a step snapshot starts only once the codes of the
step are clean and ends at `kSolveSlots`, so the step snapshots fall on other parts of the
bursts. A took 35 and 33 of them again instead of 36, and B 61 instead of 64, so B's
measurement no longer ran out of retakes. The kernel bounds then delayed the end of the
measurement and the pair closes before convergence, and convergence came 0.38 ms
later than before in B and within 0.1 ms of before in A. Every check still passes.

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog stays at or above 25 dB from | 5.75 → 5.75 → 5.75 ms | 5.75 → 5.50 → 5.50 ms | 5.50 → 5.25 → 5.25 ms |
| convergence reported | 11.88 → 11.75 → 11.97 ms | 11.85 → 11.57 → 11.78 ms | 8.55 → 8.77 → 8.93 ms |
| analog, minimum | 32.72 → 32.70 → 32.66 dB | 32.35 → 32.47 → 32.44 dB | 28.61 → 28.72 → 28.73 dB |
| digital stage, minimum | 20.90 → 20.90 → 21.29 dB | 20.84 → 21.11 → 20.61 dB | 24.55 → 24.21 → 24.00 dB |
| total, minimum | 55.48 → 55.45 → 55.84 dB | 54.69 → 54.87 → 54.44 dB | 53.62 → 53.55 → 53.56 dB |
| step snapshots taken again | 36 → 35 → 35 | 36 → 33 → 33 | 64 → 61 → 61 |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
