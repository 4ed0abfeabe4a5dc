# Cold start with drifting leakage (A and B)

Model sources: sha256 prefix `5708deed3515b213` (see the README), which gave the same logs
as sources `0c16ded9f2265614`. The schedule table compares them with sources
`d284f6037ae7608e`. The earlier "before" figures in the text come from sources
`0839d468e8d71e21`. This run's command:

```
build/model/adapt/adapt_run cold A --csv build/model/adapt/runs/cold_A.csv
build/model/adapt/adapt_run cold B --csv build/model/adapt/runs/cold_B.csv
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not committed).

Setup: default channel of each variant (four drifting paths), default taps, uplink at
-58 dBFS with 20 dB bursts, 40 ms from idle codes. Host settings at reset values
(step limit 256, window 256 slots, dither 16, divergence margin 9 dB), `MU_SHIFT` 17.
A runs both branches with different seeds.

| Figure (20 ms to end of run) | A branch 0 | A branch 1 | B | Target |
| --- | --- | --- | --- | --- |
| analog stays at or above 25 dB from | 4.00 ms | 3.25 ms | 3.00 ms | 20 ms |
| analog, minimum | 31.82 dB | 32.65 dB | 28.66 dB | 25 dB |
| digital stage, minimum | 22.28 dB | 20.45 dB | 24.59 dB | 20 dB |
| total, minimum | 54.46 dB | 54.34 dB | 53.41 dB | 45 dB |
| convergence reported | 10.12 ms | 9.38 ms | 6.57 ms | 20 ms |
| restores | 0 | 0 | 0 | 0 |
| largest DAC step | 256 | 256 | 256 | 256 |
| step snapshots taken again | 11 | 0 | 0 | at most 64 |

```
    10.117 ms  branch 0  analog stage reports convergence          (A)
     9.383 ms  branch 1  analog stage reports convergence          (A)
     6.575 ms  branch 0  analog stage reports convergence          (B)
```

Met in both variants. Branch 0 of A took 11 step snapshots again in a burst, which delays
its convergence by about a millisecond against branch 1. Against sources
`0839d468e8d71e21` the analog minimum in B fell from 30.64 to 28.65 dB, because the
tracking no longer moves along code directions that the measured response cannot separate
from its error, and B's best reachable figure is only about 31 to 32 dB for this channel.
The digital stage's share in A branch 1 is 0.45 dB above its limit, in a burst (see the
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
