# Smallest step limit with the largest window (A and B)

Model sources: sha256 prefix `5708deed3515b213` (see the README), which gave the same logs
as sources `0c16ded9f2265614`. The schedule table compares them with sources
`d284f6037ae7608e`. This run's commands:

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
| limits A | 128 | 8.25 ms | 13.72 ms | 32.61 dB |
| limits B | 128 | 7.25 ms | 10.31 ms | 28.70 dB |
| limits-burst A | 128 | 10.50 ms | 15.07 ms | 29.28 dB |
| limits-burst B | 128 | 9.00 ms | 11.87 ms | 28.65 dB |
| limits A | 64 | 13.50 ms | 17.21 ms | 31.46 dB |
| limits B | 64 | 13.25 ms | 15.72 ms | 28.66 dB |
| limits-burst A | 64 | 15.00 ms | 18.79 ms | 29.74 dB |
| limits-burst B | 64 | 16.50 ms | 17.97 ms | 28.03 dB |
| limits A | 32 | 24.50 ms, missed | 24.87 ms, missed | 11.82 dB, missed |
| limits B | 32 | 30.25 ms, missed | 25.12 ms, missed | 10.57 dB, missed |
| limits-burst A | 32 | 23.00 ms, missed | 24.71 ms, missed | 14.05 dB, missed |
| limits-burst B | 32 | 30.25 ms, missed | 23.51 ms, missed | 11.13 dB, missed |

Met at the legal minimum of 128 in both variants, with and without bursts over the cold
start. No restore, and no DAC step above the limit, in any of these runs. The cold start
takes longer under bursts because step snapshots buried in a burst are taken again (64 in
B's burst run). The minimum stays at 128. A ramp update at the largest window takes about 53 µs,
and a code may have to move up to 21,845 codes from idle (the main path alone with the
assumed tap full scale of 1.5), so a ramp at 128 takes at most 9.1 ms and one at 64 up to
18.2 ms. The model's channels need about 12,000 codes, which is why 64 still converged,
with 1.2 ms to spare in A. At 32 the ramp does not finish in time. The derivation is in
the tap controller section.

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
