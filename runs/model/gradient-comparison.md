# Gradient choice under uplink and load changes (A)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README), and `a5c9abf901e8be96`
for the total-power run in the first table and the restore section. The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`. The
earlier "before" figures in the text come from sources `0839d468e8d71e21`. This run's
command:

```
build/model/adapt/adapt_run compare-corr A
build/model/adapt/adapt_run compare-power A
build/model/adapt/adapt_run compare-power-total A
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run (branch 0 only) with power steps to -6, +2 and -3 dB at 6,
16 and 28 ms and load steps to 50 % and back at 12 and 24 ms. The three runs differ
only in the gradient and in the residual measure that the gradient, the good flag and
the divergence rule use.

| Gradient | Measure | Analog from 25 dB | Analog min | Analog mean | Total min | Restores |
| --- | --- | --- | --- | --- | --- | --- |
| correlation through the responses | correlated | 4.00 ms | 31.73 dB | 32.95 dB | 53.51 dB | 0 |
| normalized power difference | correlated | 35.25 ms | 22.36 dB | 28.34 dB | 34.68 dB | 0 |
| normalized power difference | total power | 36.00 ms | 22.81 dB | 29.04 dB | 27.00 dB | 4 |

The correlation gradient is chosen, and its run meets every check. On sources
`0839d468e8d71e21` its total had missed 45 dB (30.37 dB) at the return to full load for the
cause given in the power record, and the fix there (correcting only the change while the
band is narrow, and limiting the change per update) brought it above 53 dB.

The power-difference gradient moves one code per pair of windows, and its difference at a
16-code dither drowns in burst noise, so the analog stage falls to about 20 dB. It uses
neither the anchor nor the change limit. On sources `5708deed3515b213` its residual with
the correlated measure rose 10 dB above the baseline in a -38 dBFS burst at 32.5 ms, which
raised a divergence, and with the total-power measure four restores came from uplink
bursts and the load step (12.13, 21.56, 24.01 and 36.47 ms). Now the correlated measure
raises no restore, and the total-power measure four, at 12.13, 12.46, 21.62 and 35.86 ms.
These two runs stay as missed comparisons.

## Restores during the cold start

The total-power run's restore at 12.46 ms came during the response measurement of the cold
start that followed the first. The re-measure used to keep the baseline and start the
canceller at 12.55 ms with no response measured, and the analog stage then drifted from 27.2
to 19.0 dB by the end. Now a new cold start follows, which reaches tracking at 19 ms and
reports convergence at 24.90 ms by the rule. The restore at 21.62 ms in tracking before
convergence resumes tracking in bypass, and the one at 35.86 ms restarts the canceller from
the re-measure (README).

| Gradient, measure | Analog from 25 dB | Analog min | Analog mean | Total min | Restores |
| --- | --- | --- | --- | --- | --- |
| power difference, total power | 40.25 → 36.00 ms | 18.97 → 22.81 dB | 21.25 → 29.04 dB | 32.39 → 27.00 dB | 2 → 4 |

Each cell gives sources `ce238636c26e7bed` and `a5c9abf901e8be96`. The run still misses four
of its five checks. The correlation gradient's runs are unchanged.

## Tap controller schedule change

Under the engine schedule (README) the correlation gradient's analog minimum fell by 1.0
dB and its total minimum rose by 0.5 dB. The power-difference pair close fits in
`kSolveSlots`, so only its snapshot closes moved, and the runs of this gradient, which was
not chosen, changed by several decibels either way. With the correlated measure it now
raises one restore, a new miss.

| Gradient, measure | Analog from 25 dB | Analog min | Analog mean | Total min | Restores |
| --- | --- | --- | --- | --- | --- |
| correlation, correlated | 4.00 → 4.00 ms | 31.99 → 30.96 dB | 33.15 → 32.56 dB | 53.24 → 53.77 dB | 0 → 0 |
| power difference, correlated | 33.75 → 36.25 ms | 22.30 → 19.55 dB | 28.27 → 27.89 dB | 32.97 → 28.76 dB | 0 → 1 |
| power difference, total power | 40.25 → 34.25 ms | 18.56 → 24.52 dB | 20.92 → 29.40 dB | 24.83 → 30.81 dB | 2 → 4 |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) the correlation gradient's
analog minimum moved by +0.77 dB and its total minimum by -0.26 dB, and it meets every
check. The power-difference gradient's pair close fits in `kSolveSlots`, so only its
snapshot closes and cold start moved, and its runs changed by up to 8.1 dB either way.
With the snapshots alone both of its runs met the analog checks, and with both changes
they miss them again. The gradient is not chosen, and its runs stay as missed
comparisons.

| Gradient, measure | Analog from 25 dB | Analog min | Analog mean | Total min | Restores |
| --- | --- | --- | --- | --- | --- |
| correlation, correlated | 4.00 → 4.00 → 4.00 ms | 30.96 → 32.09 → 31.73 dB | 32.56 → 33.23 → 32.95 dB | 53.77 → 54.28 → 53.51 dB | 0 → 0 → 0 |
| power difference, correlated | 36.25 → 14.50 → 35.25 ms | 19.55 → 26.64 → 22.36 dB | 27.89 → 30.12 → 28.34 dB | 28.76 → 33.69 → 34.68 dB | 1 → 0 → 0 |
| power difference, total power | 34.25 → 7.50 → 40.25 ms | 24.52 → 25.79 → 18.97 dB | 29.40 → 29.08 → 21.25 dB | 30.81 → 30.61 → 32.39 dB | 4 → 1 → 2 |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
