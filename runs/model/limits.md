# Smallest step limit with the largest window (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`.
This run's commands:

```
build/model/adapt/adapt_run limits A           # and B, in make model-runs
build/model/adapt/adapt_run limits-burst A     # and B, in make model-runs
build/model/adapt/adapt_run limits A --step-limit 64         # below the legal range, by hand
build/model/adapt/adapt_run limits-burst A --step-limit 32   # likewise, A and B, 64 and 32
```

Setup as the cold-start run with `DET_WINDOW` 10 (1024 slots, reach 1 update), 30 ms.
`limits` has random uplink bursts, `limits-burst` the bursts of the coldseq run over the
baseline, the response measurement and the ramp, which is the worst case for the step
snapshots taken again.

| Run | Step limit | 25 dB from | Convergence reported | Analog min, 20 ms to end |
| --- | --- | --- | --- | --- |
| limits A | 128 | 8.00 ms | 13.53 ms | 32.41 dB |
| limits B | 128 | 6.75 ms | 9.93 ms | 28.73 dB |
| limits-burst A | 128 | 11.00 ms | 16.49 ms | 32.05 dB |
| limits-burst B | 128 | 9.00 ms | 11.56 ms | 28.45 dB |
| limits A | 64 | 13.50 ms | 18.29 ms | 31.58 dB |
| limits B | 64 | 13.25 ms | 15.14 ms | 28.53 dB |
| limits-burst A | 64 | 15.50 ms | 20.23 ms, missed | 31.84 dB |
| limits-burst B | 64 | 17.00 ms | 18.78 ms | 28.70 dB |
| limits A | 32 | 20.75 ms, missed | 22.61 ms, missed | 22.55 dB, missed |
| limits B | 32 | 30.25 ms, missed | 23.96 ms, missed | 12.32 dB, missed |
| limits-burst A | 32 | 24.50 ms, missed | 25.39 ms, missed | 11.93 dB, missed |
| limits-burst B | 32 | 30.25 ms, missed | 24.66 ms, missed | 9.92 dB, missed |

Met at the legal minimum of 128 in both variants, with and without bursts over the cold
start. No restore, and no DAC step above the limit, in any of these runs. The cold start
takes longer under bursts because step snapshots buried in a burst are taken again. The
minimum stays at 128. A ramp update at the largest window takes about 53 µs, and a code
may have to move up to 21,845 codes from idle (the main path alone with the assumed tap
full scale of 1.5), so a ramp at 128 takes at most 9.1 ms and one at 64 up to 18.2 ms. The
model's channels need about 12,000 codes, which is why 64 still converged in three of the
four runs. `limits-burst` A at 64 reported convergence at 20.23 ms, 0.23 ms late (next
section). At 32 the ramp does not finish in time. The derivation is in the tap controller
section.

Unchecked: a channel that needs the full 21,845-code move, and the largest window
combined with both the longest measurement and the longest ramp in one run.

## Tap controller schedule change

Under the engine schedule (README) each of the 19 or more snapshot closes of a cold start
acts 1,167 slots late and the end of the measurement 3,355 slots late. At the legal
minimum every check still passes. In `limits-burst` A the analog minimum fell by 3.1 dB,
the largest drop of any run, and convergence came 0.6 ms earlier.

| Run | Step limit | 25 dB from | Convergence reported | Analog min, 20 ms to end |
| --- | --- | --- | --- | --- |
| limits A | 128 | 8.00 → 8.25 ms | 13.46 → 13.72 ms | 32.61 → 32.61 dB |
| limits B | 128 | 6.75 → 7.25 ms | 9.81 → 10.31 ms | 28.71 → 28.70 dB |
| limits-burst A | 128 | 10.25 → 10.50 ms | 15.67 → 15.07 ms | 32.39 → 29.28 dB |
| limits-burst B | 128 | 8.75 → 9.00 ms | 11.29 → 11.87 ms | 28.49 → 28.65 dB |
| limits A | 64 | 13.50 → 13.50 ms | 18.27 → 17.21 ms | 31.88 → 31.46 dB |
| limits B | 64 | 13.25 → 13.25 ms | 15.14 → 15.72 ms | 28.55 → 28.66 dB |
| limits-burst A | 64 | 14.50 → 15.00 ms | 18.11 → 18.79 ms | 29.32 → 29.74 dB |
| limits-burst B | 64 | 15.75 → 16.50 ms | 15.27 → 17.97 ms | 27.39 → 28.03 dB |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) every check at the legal
minimum of 128 still passes. In `limits-burst` A the analog minimum rose by 2.77 dB and
convergence came 1.42 ms later, the largest move of any run, because the step snapshots
met other parts of the bursts. The runs below the legal range were made by hand with the
binaries of sources `57161804bbec7c3f` and `ce238636c26e7bed` only, so their cells have
two values. At 64, `limits-burst` A now reports convergence 0.23 ms after 20 ms. At 32
every run still misses.

| Run | Step limit | 25 dB from | Convergence reported | Analog min, 20 ms to end |
| --- | --- | --- | --- | --- |
| limits A | 128 | 8.25 → 8.00 → 8.00 ms | 13.72 → 13.51 → 13.53 ms | 32.61 → 32.48 → 32.41 dB |
| limits B | 128 | 7.25 → 6.75 → 6.75 ms | 10.31 → 9.91 → 9.93 ms | 28.70 → 28.73 → 28.73 dB |
| limits-burst A | 128 | 10.50 → 11.00 → 11.00 ms | 15.07 → 16.47 → 16.49 ms | 29.28 → 31.97 → 32.05 dB |
| limits-burst B | 128 | 9.00 → 9.00 → 9.00 ms | 11.87 → 11.54 → 11.56 ms | 28.65 → 28.44 → 28.45 dB |
| limits A | 64 | 13.50 → 13.50 ms | 17.21 → 18.29 ms | 31.46 → 31.58 dB |
| limits B | 64 | 13.25 → 13.25 ms | 15.72 → 15.14 ms | 28.66 → 28.53 dB |
| limits-burst A | 64 | 15.00 → 15.50 ms | 18.79 → 20.23 ms, missed | 29.74 → 31.84 dB |
| limits-burst B | 64 | 16.50 → 17.00 ms | 17.97 → 18.78 ms | 28.03 → 28.70 dB |
| limits A | 32 | 24.50 → 20.75 ms, missed | 24.87 → 22.61 ms, missed | 11.82 → 22.55 dB, missed |
| limits B | 32 | 30.25 → 30.25 ms, missed | 25.12 → 23.96 ms, missed | 10.57 → 12.32 dB, missed |
| limits-burst A | 32 | 23.00 → 24.50 ms, missed | 24.71 → 25.39 ms, missed | 14.05 → 11.93 dB, missed |
| limits-burst B | 32 | 30.25 → 30.25 ms, missed | 23.51 → 24.66 ms, missed | 11.13 → 9.92 dB, missed |

At 128 each cell gives sources `57161804bbec7c3f`, the snapshot change alone
(`1bd425a8056edc7c`) and both changes (`ce238636c26e7bed`).
