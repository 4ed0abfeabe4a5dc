# Fault (b): a real change in leakage leaves the branch stuck (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`.
This run's command:

```
build/model/adapt/adapt_run fault-b A     # and B
build/model/adapt/adapt_run fault-b A --without-fix
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run with the main path turned by 40 degrees and the second path
raised by 3 dB at 15 ms.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog back at 25 dB after the change | never | 4.25 ms | never | 2.50 ms |
| analog, minimum in the last 10 ms | 2.93 dB | 34.51 dB | 3.00 dB | 29.78 dB |
| restores after the change | 5994 | 1 | 5997 | 1 |
| new cold starts | 0 | 1 | 0 | 1 |

Without the fix the branch restored to codes whose residual could never come back under
the old baseline, so every window fired the rule again, about every 4 µs. With the fix
the re-measure at the restored codes found the residual above the baseline and started
a new cold start from those codes without the host. B behaves as A.

## Tap controller schedule change

Under the engine schedule (README) the new cold start after the change takes longer,
because its snapshot closes act late, and B was back at 25 dB 0.5 ms later. The fault
shows in both variants as before.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog back at 25 dB after the change | never → never | 4.25 → 4.25 ms | never → never | 2.50 → 3.00 ms |
| analog, minimum in the last 10 ms | 2.94 → 2.94 dB | 34.95 → 35.15 dB | 3.00 → 2.99 dB | 29.85 → 29.74 dB |
| restores after the change | 5995 → 5995 | 1 → 1 | 5995 → 5995 | 1 → 1 |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) the new cold start after the
change has its snapshot closes on time, and B was back at 25 dB 0.50 ms earlier. The fault
shows in both variants as before. "Never" is printed as the time to the run's end, 25.25
ms after the change.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog back at 25 dB after the change | 25.25 → 25.25 → 25.25 ms | 4.25 → 4.25 → 4.25 ms | 25.25 → 25.25 → 25.25 ms | 3.00 → 2.50 → 2.50 ms |
| analog, minimum in the last 10 ms | 2.94 → 2.93 → 2.93 dB | 35.15 → 34.41 → 34.51 dB | 2.99 → 2.99 → 3.00 dB | 29.74 → 29.77 → 29.78 dB |
| restores after the change | 5995 → 5996 → 5994 | 1 → 1 → 1 | 5995 → 5995 → 5997 | 1 → 1 → 1 |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
