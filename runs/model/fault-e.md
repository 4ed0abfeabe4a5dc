# Fault (e): controller codes after a dp_clk reset (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`.
This run's command:

```
build/model/adapt/adapt_run fault-e A     # and B
build/model/adapt/adapt_run fault-e A --without-fix
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run with a `dp_clk` reset of 2 µs at 15 ms, after convergence.
The DAC keeps its codes and the restore domain keeps its last good codes.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| restores after the reset | 1 | 0 | 1 | 0 |
| longest restore | 195.3 µs | none | 172.3 µs | none |
| analog back at 25 dB after the reset | 5.00 ms | 0.50 ms | 3.25 ms | 0.50 ms |
| analog, minimum in the last 10 ms | 32.97 dB | 33.22 dB | 28.91 dB | 29.11 dB |

Without the fix the controller took the idle codes as its own, made them its baseline
and last good codes, and issued steps around them. The master clamped those against
the real codes, so steps went the other way, and the divergence that followed ramped
the taps toward the idle codes over 36 (A) and 43 (B) updates, far beyond the 100 µs
budget. With the readback the controller reconverged from the real codes in 0.5 ms.

## Tap controller schedule change

Under the engine schedule (README) the runs with the fix are unchanged within 0.05 dB.
Without the fix the new cold start after the divergence takes longer, because its snapshot
closes act late, so the analog stage came back at 25 dB 1.75 ms (A) and 1.25 ms (B) later.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| longest restore | 197.2 → 195.5 µs | none | 170.5 → 170.5 µs | none |
| analog back at 25 dB after the reset | 5.00 → 6.75 ms | 0.50 → 0.50 ms | 3.25 → 4.50 ms | 0.50 → 0.50 ms |
| analog, minimum in the last 10 ms | 32.81 → 31.70 dB | 33.19 → 33.23 dB | 29.01 → 29.03 dB | 29.07 → 29.06 dB |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) the runs with the fix are
unchanged within 0.05 dB. Without the fix the new cold start after the divergence has its
snapshot closes on time, so the analog stage came back at 25 dB 1.75 ms (A) and 1.25 ms
(B) earlier. The longest restore is 0 where none occurred.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| restores after the reset | 1 → 1 → 1 | 0 → 0 → 0 | 1 → 1 → 1 | 0 → 0 → 0 |
| longest restore | 195.5 → 195.3 → 195.3 µs | 0.0 → 0.0 → 0.0 µs | 170.5 → 172.3 → 172.3 µs | 0.0 → 0.0 → 0.0 µs |
| analog back at 25 dB after the reset | 6.75 → 5.00 → 5.00 ms | 0.50 → 0.50 → 0.50 ms | 4.50 → 3.25 → 3.25 ms | 0.50 → 0.50 → 0.50 ms |
| analog, minimum in the last 10 ms | 31.70 → 32.96 → 32.97 dB | 33.23 → 33.23 → 33.22 dB | 29.03 → 28.90 → 28.91 dB | 29.06 → 29.10 → 29.11 dB |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
