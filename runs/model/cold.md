# Cold start with drifting leakage (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`. The
earlier "before" figures in the text come from sources `0839d468e8d71e21`. This run's
command:

```
build/model/adapt/adapt_run cold A --csv build/model/adapt/runs/cold_A.csv
build/model/adapt/adapt_run cold B --csv build/model/adapt/runs/cold_B.csv
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup: default channel of each variant (four drifting paths), default taps, uplink at
-58 dBFS with 20 dB bursts, 40 ms from idle codes. Host settings at reset values
(step limit 256, window 256 slots, dither 16, divergence margin 9 dB), `MU_SHIFT` 17.
A runs both branches with different seeds.

| Figure (20 ms to end of run) | A branch 0 | A branch 1 | B | Target |
| --- | --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.00 ms | 3.00 ms | 2.75 ms | 20 ms |
| analog, minimum | 32.40 dB | 32.02 dB | 28.63 dB | 25 dB |
| digital stage, minimum | 21.46 dB | 21.33 dB | 24.45 dB | 20 dB |
| total, minimum | 55.11 dB | 54.81 dB | 53.15 dB | 45 dB |
| convergence reported | 10.34 ms | 9.23 ms | 6.43 ms | 20 ms |
| restores | 0 | 0 | 0 | 0 |
| largest DAC step | 256 | 256 | 256 | 256 |
| step snapshots taken again | 14 | 0 | 0 | at most 64 |

```
    10.340 ms  branch 0  analog stage reports convergence          (A)
     9.227 ms  branch 1  analog stage reports convergence          (A)
     6.432 ms  branch 0  analog stage reports convergence          (B)
```

Met in both variants. Branch 0 of A took 14 step snapshots again in a burst, which delays
its convergence by about a millisecond against branch 1. Against sources
`0839d468e8d71e21` the analog minimum in B fell from 30.64 to 28.65 dB, because the
tracking no longer moves along code directions that the measured response cannot separate
from its error, and B's best reachable figure is only about 31 to 32 dB for this channel.
The digital stage's share in A branch 1 is 1.33 dB above its limit, in a burst (see the
long record for why that share shrinks as the analog stage improves). The codes' drift
toward a rail is covered by the 100 ms long run.

## Tap controller schedule change

The pair's normal matrix now comes from its first half, a step whose engine work does not
fit in `kSolveSlots` acts late, and `R'` and `p'` saturate to 36 bits (README). Each
snapshot close acts 1,167 slots late, so the measurement takes longer and convergence is
reported 0.1 to 0.4 ms later. Branch 0 of A met different bursts with its step snapshots
and took 11 of them again instead of 15.

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.00 → 4.00 ms | 3.00 → 3.25 ms | 2.75 → 3.00 ms |
| analog, minimum | 32.41 → 31.82 dB | 32.22 → 32.65 dB | 28.65 → 28.66 dB |
| digital stage, minimum | 21.90 → 22.28 dB | 20.58 → 20.45 dB | 24.28 → 24.59 dB |
| total, minimum | 55.05 → 54.46 dB | 54.18 → 54.34 dB | 53.24 → 53.41 dB |
| convergence reported | 10.01 → 10.12 ms | 8.98 → 9.38 ms | 6.22 → 6.57 ms |
| step snapshots taken again | 15 → 11 | 0 → 0 | 0 → 0 |

Every check still passes.

## Estimator snapshots and kernel bounds

With the estimator's snapshots (README) every snapshot close of the cold start acts at
`kSolveSlots` instead of 1,167 slots late, and convergence came up to 0.39 ms earlier. The
kernel bounds then made each pair close before convergence act late and the end of the
measurement wait for its kernels (README), which took back 0.16 to 0.24 ms. Branch 0 of A
met other parts of its burst with the step snapshots and took 14 of them again instead of
11. Every check still passes.

| Figure | A branch 0 | A branch 1 | B |
| --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.00 → 4.00 → 4.00 ms | 3.25 → 3.00 → 3.00 ms | 3.00 → 2.75 → 2.75 ms |
| analog, minimum | 31.82 → 32.46 → 32.40 dB | 32.65 → 32.03 → 32.02 dB | 28.66 → 28.63 → 28.63 dB |
| digital stage, minimum | 22.28 → 21.76 → 21.46 dB | 20.45 → 21.08 → 21.33 dB | 24.59 → 24.51 → 24.45 dB |
| total, minimum | 54.46 → 54.63 → 55.11 dB | 54.34 → 54.57 → 54.81 dB | 53.41 → 53.43 → 53.15 dB |
| convergence reported | 10.12 → 10.12 → 10.34 ms | 9.38 → 8.99 → 9.23 ms | 6.57 → 6.27 → 6.43 ms |
| step snapshots taken again | 11 → 14 → 14 | 0 → 0 → 0 | 0 → 0 → 0 |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
