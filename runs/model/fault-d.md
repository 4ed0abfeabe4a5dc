# Fault (d): good pointer following a slow divergence (A and B)

Model sources: sha256 prefix `0c16ded9f2265614` (see the README). The schedule table
compares them with sources `d284f6037ae7608e`. The figures before the held-divergence fix
come from sources `e908f421e3e5f141`. This run's command:

```
build/model/adapt/adapt_run fault-d A     # and B
build/model/adapt/adapt_run fault-d A --without-fix
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not committed).

Setup as the cold-start run with a 1 dB good margin. From 14 ms thirty tracking updates
are replaced by a step of code 0 that makes the true residual 0.5 dB worse (0.8 dB
before). The reference is then marked stale for 0.3 ms, and the restore goes to the last
good codes.

## Cause

The fixed baseline stopped the pointer from following, but nothing raised an alarm. The
reach holds the walk at `N x STEP_LIMIT` from the last good codes, about 7.5 dB above the
baseline, under the 9 dB divergence margin. The branch sat there with every entry not
good, and the only rule for that state was a cold start after 64 held updates, which
the 30-update walk never reached. In B the 0.8 dB step, clamped to 240 codes, already
measured more than the 1 dB margin against the previous entry, so the pointer did not
follow without the fix either and both runs landed on the same codes.

## Fix

A branch clamped at its reach for eight updates with no good entry since the last one
raises the divergence status and restores the last good codes. Eight is the controller's
convergence run, derived in the tap controller section. The re-measure after the restore
then decides between a new baseline and a cold start. The walk step is now 0.5 dB, half
the good margin, so that without the fix the pointer follows in both variants.

```
A with fix     15.926 ms  branch 0  trigger: divergence
A with fix     15.936 ms  branch 0  restore done: 3 updates, largest step 256, 9.8 us after request
B with fix     15.338 ms  branch 0  trigger: divergence
B with fix     15.348 ms  branch 0  restore done: 3 updates, largest step 256, 9.8 us after request
```

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog residual before the walk | 31.46 dB | 31.46 dB | 28.87 dB | 28.87 dB |
| divergence raised during the walk | yes | yes | no | yes |
| analog residual at the restored codes | 28.41 dB | 27.92 dB | 13.44 dB | 26.27 dB |
| checks passed, missed | 3, 1 | 3, 1 | 2, 2 | 4, 0 |

On sources `e908f421e3e5f141`, before this fix, no run raised a divergence during the walk
and the restored residual was 28.40, 30.59, 27.39 and 27.39 dB in the order of the table.
B separates the fix from its absence. Without the fix the pointer followed the walk and
the restore landed 15.4 dB under the converged residual. A no longer separates them (next
section).

## What still misses

In A with the fix the restored residual check misses (27.92 dB against 28.46 dB). The
cause below was traced on sources `d284f6037ae7608e`, where it missed at 28.49 dB against
29.09 dB, and the trace was not repeated on the current sources. The walk goes on after
the held divergence. The re-measure at the restored codes read
`rho` 1.8 dB above the baseline, because the baseline had been lowered by lucky pairs and
the last good codes were already one margin into the walk, so it became the new baseline.
The rest of the walk then stayed good against that baseline and ended under eight held
updates, and the stale-reference restore landed 3.6 dB under the converged residual. The
check stays in as a miss. Each held divergence can raise the baseline by about one good
margin plus the pair noise, which bounds the loss per alarm but not per walk.

The held rule also broke the setup of the fault c run in B, where the push to the reach
was restored before the loss of lock at 12 ms and left 16 codes of distance. That run now
loses lock on its first held update (fault c record).

## Tap controller schedule change

Under the engine schedule (README) the held divergence in A came 0.6 ms later, and the
restored residual with the fix fell by 0.57 dB. The run in A without the fix now raises a
divergence during the walk too (16.380 ms, by the plain divergence rule against the last
good entry, since the fixed baseline is off), so it passes that check. It still misses
the restored-residual check, by 0.05 dB (28.41 dB against 28.46 dB), which is the same
check that the run with the fix misses. In A the run therefore no longer tells the fix
from its absence by its checks, and the summary's "fault shown" for it rests on that
0.05 dB. In B the restore without the fix landed 11.9 dB lower than before.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog residual before the walk | 32.09 → 31.46 dB | 32.09 → 31.46 dB | 28.86 → 28.87 dB | 28.86 → 28.87 dB |
| divergence raised during the walk | no → yes | yes → yes | no → no | yes → yes |
| analog residual at the restored codes | 29.02 → 28.41 dB | 28.49 → 27.92 dB | 25.35 → 13.44 dB | 26.39 → 26.27 dB |
| checks passed, missed | 2, 2 → 3, 1 | 3, 1 → 3, 1 | 2, 2 → 2, 2 | 4, 0 → 4, 0 |
