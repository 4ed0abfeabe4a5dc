# Fault (d): good pointer following a slow divergence (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`. The
figures before the held-divergence rule come from sources `e908f421e3e5f141`. This run's
command:

```
build/model/adapt/adapt_run fault-d A     # and B
build/model/adapt/adapt_run fault-d A --without-fix
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run with a 1 dB good margin. From 14 ms thirty tracking updates
are replaced by a step of code 0 that makes the true residual 0.5 dB worse (0.8 dB
before). The reference is then marked stale for 0.3 ms, and the restore goes to the last
good codes. The check on the restored residual asks for no more than 3 dB under the true
residual at the start of the walk.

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
the good margin, so that without the fix the pointer follows in B.

```
A with fix     15.843 ms  branch 0  trigger: divergence
A with fix     15.853 ms  branch 0  restore done: 3 updates, largest step 256, 9.8 us after request
B with fix     15.467 ms  branch 0  trigger: divergence
B with fix     15.477 ms  branch 0  restore done: 3 updates, largest step 256, 9.8 us after request
```

The timing in the next paragraph comes from sources `5708deed3515b213`.

In B the held rule raised the alarm, 1.34 ms after the walk began. In A the divergence rule
raised it first, on a single window, 1.93 ms after the walk began and after two held
updates. The walk then stood at the reach 7.9 to 8.2 dB above the baseline in `rho`, and
single windows are noisier than the pairs.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog residual before the walk | 32.00 dB | 32.00 dB | 28.85 dB | 28.85 dB |
| divergence raised during the walk | yes | yes | no | yes |
| analog residual at the restored codes | 22.84 dB | 28.12 dB | 24.71 dB | 26.63 dB |
| checks passed, missed | 3, 1 | 3, 1 | 2, 2 | 4, 0 |

B separates the fix from its absence. Without the fix the pointer followed the walk and
the restore landed 4.1 dB under the residual before the walk (15.4 dB on sources
`5708deed3515b213`). In A the restored residual misses its bound of 29.00 dB with the fix
and without it (next section).

## Restored residual in A, three attempts

The target stays missed in A after three attempts. Its best figure with the alarm raised is
28.42 dB against 28.46 dB (third attempt), and the design keeps the rule of the second,
which now gives 28.12 dB against 29.00 dB. The analysis below was made on sources
`5708deed3515b213`.

| Attempt | Rule | Sources | Restored residual in A | Alarm in A |
| --- | --- | --- | --- | --- |
| 1 | fixed baseline | `e908f421e3e5f141` | 30.59 dB | none, missed |
| 2 | held-at-reach divergence | `5708deed3515b213` | 27.92 dB, missed | yes |
| 3 | re-measured baseline at `rho / GOOD_MARGIN` | copy of `5708deed3515b213` | 28.42 dB, missed | yes |

A copy of the driver traced the walk in A with the fix (true residual of given codes at
the time the restored residual is taken, 18.313 ms):

| Codes | Analog residual at 18.313 ms |
| --- | --- |
| before the walk (code 0 at -9212 from idle) | 29.26 dB |
| after the first walk step (-9090), kept by attempt 3 | 28.42 dB |
| after the second walk step (-9023), where the restore lands | 27.92 dB |

Three things add up to the 3.54 dB loss.

1. The leakage drifts while the walk replaces every tracking update for 4.3 ms. The codes
   from before the walk lose 2.20 dB in that time.
2. The first walk step measured `rho` 32.21 dB against a baseline of 32.53 dB, 0.32 dB
   worse and inside the 1 dB good margin. Any rule that judges entries by a margin takes it
   as good. It costs 0.84 dB at the end.
3. The re-measure after the alarm read 29.73 dB at the restored codes, 2.8 dB above the
   baseline. The pairs at those codes read 2.2 dB above it (30.35 dB just after the
   re-measure). That is the first step and the drift since, which moved the true residual
   there by 1.61 dB, as `rho` sees them. The snapshot read 0.4 dB above the pair,
   and one window taken before the restore was done (below) another 0.2 dB. The
   re-measure became the new baseline, so the next walk step (29.42 dB) was within one
   good margin of it and good. It costs 0.50 dB.

The third attempt removed the third part. After a re-measure within the divergence margin,
`B` becomes the larger of `B` and `rho / GOOD_MARGIN`, so the restored codes lie exactly
at the good threshold and no entry worse than them is good. The follow per alarm is then
bounded by the pair noise instead of one good margin. In A the pointer stayed at the first
step's codes and the restore landed at 28.42 dB, still 0.04 dB under the bound, because
the first two parts alone come to 3.04 dB. In B it gave 28.02 dB with two held
divergences. `make model-runs` on a copy of the model with the rule kept the checks of
every other run with its fix. Only fault a without its fix and compare-power-total
changed, and both miss by design. The rule was not adopted, because it does not meet the
target. Under this run's construction the bound in A can only be met by restoring the
codes from before the walk, which no margin rule does.

A without the fix cannot show the fault here. In A the pair measure sees the 0.5 dB steps
of the true residual as 0.5 to 1.2 dB (the second step measured 1.20 dB), so the
previous-entry rule stops following after the first step as well. Without the fix the
restore lands on the first step's codes (28.41 dB), where the third attempt's rule puts it
with the fix (28.42 dB), so the run could not separate the two even with the bound met.
In B the steps measure under 1 dB and the pointer follows all 30. A smaller walk step or a
wider good margin would let the pointer follow in A without the fix, but would also let
more steps through with the fix. Neither was run.

The trace also showed that a re-measure takes windows that started before the restore was
done. The steps of windows that end while the engine is busy are made later, in order, and
after a restore they go into the re-measure snapshot. In A without the fix 10 of its 16
windows started before restore done, and the snapshot read 26.13 dB where the windows
after restore done read about 29.9 dB. With the fix one window was early (29.73 against
29.94 dB). Taking only windows that start after restore done left A with the fix at
27.92 dB on its own and did not change the third attempt's 28.42 dB. The design now makes
that change, because the controller's snapshots are the estimator's and start with the
windows after `snap_start` (next section).

The held rule also broke the setup of the fault c run in B, where the push to the reach
was restored before the loss of lock at 12 ms and left 16 codes of distance. That run now
loses lock on its first held update (fault c record).

## Tap controller schedule change

Under the engine schedule (README) the held divergence in A came 0.6 ms later, and the
restored residual with the fix fell by 0.57 dB. The run in A without the fix now raises a
divergence during the walk too (16.380 ms, by the plain divergence rule against the last
good entry, since the fixed baseline is off), so it passes that check. It still misses
the restored-residual check, by 0.05 dB (28.41 dB against 28.46 dB), which is the same
check that the run with the fix misses. In B the restore without the fix landed 11.9 dB
lower than before.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog residual before the walk | 32.09 → 31.46 dB | 32.09 → 31.46 dB | 28.86 → 28.87 dB | 28.86 → 28.87 dB |
| divergence raised during the walk | no → yes | yes → yes | no → no | yes → yes |
| analog residual at the restored codes | 29.02 → 28.41 dB | 28.49 → 27.92 dB | 25.35 → 13.44 dB | 26.39 → 26.27 dB |
| checks passed, missed | 2, 2 → 3, 1 | 3, 1 → 3, 1 | 2, 2 → 2, 2 | 4, 0 → 4, 0 |

## Estimator snapshots and kernel bounds

With the estimator's snapshots (README) the re-measure after a restore holds only windows
that start after the restore is done, and the kernel bounds moved the tracking updates by
a few hundred slots. The walk then met other leakage: the residual before it rose by 0.54
dB in A, so the bound rose to 29.00 dB, and the restore with the fix landed at 28.12 dB,
0.88 dB short. A without the fix raised no divergence with the snapshots alone and raises
one again with both changes. B without the fix restored to 24.71 dB, which misses its
bound of 25.85 dB and again shows the fault in two checks (with the snapshots alone it met
that check at 25.86 dB and showed the fault only by the missing divergence).

No fourth attempt was made. None of the three causes above is changed by the snapshot
timing, and no rule beyond the three recorded ones was found that restores codes from
before the walk, which the bound in A needs. The check stays listed as missed.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| analog residual before the walk | 31.46 → 32.16 → 32.00 dB | 31.46 → 32.16 → 32.00 dB | 28.87 → 28.85 → 28.85 dB | 28.87 → 28.85 → 28.85 dB |
| divergence raised during the walk | yes → no → yes | yes → yes → yes | no → no → no | yes → yes → yes |
| analog residual at the restored codes | 28.41 → 27.49 → 22.84 dB | 27.92 → 28.99 → 28.12 dB | 13.44 → 25.86 → 24.71 dB | 26.27 → 27.35 → 26.63 dB |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
