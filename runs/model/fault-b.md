# Fault (b): a real change in leakage leaves the branch stuck (A and B)

Model sources: sha256 prefix `5708deed3515b213` (see the README), which gave the same logs
as sources `0c16ded9f2265614`. The schedule table compares them with sources
`d284f6037ae7608e`. This run's command:

```
build/model/adapt/adapt_run fault-b A     # and B
build/model/adapt/adapt_run fault-b A --without-fix
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not committed).

Setup as the cold-start run with the main path turned by 40 degrees and the second path
raised by 3 dB at 15 ms.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog back at 25 dB after the change | never | 4.25 ms | never | 3.00 ms |
| analog, minimum in the last 10 ms | 2.94 dB | 35.15 dB | 2.99 dB | 29.74 dB |
| restores after the change | 5995 | 1 | 5995 | 1 |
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
