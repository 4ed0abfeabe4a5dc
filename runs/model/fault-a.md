# Fault (a): uplink counted as leakage residual (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`.
This run's command:

```
build/model/adapt/adapt_run fault-a A     # and B
build/model/adapt/adapt_run fault-a A --without-fix
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run, 40 ms, with the divergence margin at 6 dB. Without the fix
the gradient is unchanged, but the good flag and the divergence rule judge the received
power over the reference power.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| false divergences in 40 ms | 4 | 0 | 1 | 0 |
| analog, minimum 20 ms to end | 31.09 dB | 32.40 dB | 28.72 dB | 28.63 dB |
| total, minimum 20 ms to end | 32.64 dB | 55.11 dB | 53.07 dB | 53.15 dB |

Each -38 dBFS burst raised the total-power measure by about 8 dB with the taps unchanged,
so the rule fired, the canceller went to bypass and a restore followed. With the
correlated measure and its noise allowance nothing fired in either variant. At the reset
margin of 9 dB the burst did not reach the threshold, which is why this run uses 6 dB.

The false-divergence check used to pass in the run without the fix when the fault showed.
It now asks for none in both runs, so the run without the fix misses it. In B the one
false divergence came at 12.5 ms, before the 20 ms from which the suppression is judged,
so only that check shows the fault there.

## Tap controller schedule change

Under the engine schedule (README) A without the fix raised one more false divergence, and
the fault shows in both variants as before.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| false divergences in 40 ms | 4 → 5 | 0 → 0 | 1 → 1 | 0 → 0 |
| analog, minimum 20 ms to end | 31.07 → 31.15 dB | 32.41 → 31.82 dB | 28.73 → 28.74 dB | 28.65 → 28.66 dB |
| total, minimum 20 ms to end | 32.60 → 32.95 dB | 55.05 → 54.46 dB | 53.39 → 53.56 dB | 53.24 → 53.41 dB |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) A without the fix raised 4
false divergences instead of 5, and the fault shows in both variants as before.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| false divergences in 40 ms | 5 → 4 → 4 | 0 → 0 → 0 | 1 → 1 → 1 | 0 → 0 → 0 |
| analog, minimum 20 ms to end | 31.15 → 31.07 → 31.09 dB | 31.82 → 32.46 → 32.40 dB | 28.74 → 28.72 → 28.72 dB | 28.66 → 28.63 → 28.63 dB |
| total, minimum 20 ms to end | 32.95 → 32.65 → 32.64 dB | 54.46 → 54.63 → 55.11 dB | 53.56 → 53.24 → 53.07 dB | 53.41 → 53.43 → 53.15 dB |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
