# Closed-loop model runs

These runs close the bit-exact datapath, the leakage estimator and the tap controller
around the analog path model. `make model-runs` builds and runs all of them (about three
minutes with `-j12`), prints the model source hash and the summary below. A run
with its fix, or with no fix to test, must pass every check. A run without its fix must
miss at least one check, which shows the fault.

Model sources: sha256 prefix `a5c9abf901e8be96` over `model/analog`, `model/adapt`,
`model/bitexact` and `mk/model_adapt.mk` (files in name order, concatenated), on a working
tree without a commit. The sources `7d8c60af07ada881` apply a canceller command two slots
after its step (a bypass from slot s + 2, a load from slot 512j + 1) and give every run the
same summary and check lines. Only the progress lines of coldseq_B, fault-a_B_nofix,
limits_B, power_B and taperr_B move, by 0.1 dB of total, and no record quotes them. The
sources `a353adff833241b3` bypass the canceller at a trigger from slot d + 8 of
a detect decision (a + 50 of a held pair) instead of at once. Every log of `make model-runs`
equals that of `7d8c60af07ada881`, and only the `total_db` column of the CSV moves, in the
intervals with a trigger of six runs (compare-power-total_A, fault-a_A_nofix, fault-a_B_nofix,
fault-d_A, fault-d_A_nofix, fault-d_B), by at most 0.17 dB. The sources in the tree,
`8d3303bf2b336099`, keep the canceller load that a step sends at the start of a detect slot when
that detect raises a trigger (Supervisor rules). Every log and CSV of `make model-runs` equals that
of `a353adff833241b3`, and no log has the note of such a load. On these sources every run gives the same log as on sources
`14149a5d5d19886d` except compare-power-total_A (restores during the cold start, below), and
`14149a5d5d19886d` differ from `ce238636c26e7bed`, which the records name, only in the
bit-exact model's vector test and vector writer. The records therefore keep their figures of
sources `ce238636c26e7bed`, and the gradient comparison record gives that run's new ones.
Each record ends with a table of the change to the
estimator's snapshots and the engine's kernel bounds (below), against sources
`57161804bbec7c3f`. Those are the checkout before the change, and their logs give every
figure that the records quoted for sources `5708deed3515b213`. Each record also keeps its
table of the tap controller schedule change, against sources `d284f6037ae7608e`, and names
the sources of any older "before" figure it quotes.

| Run | Record | Checks passed | Missed | Verdict |
| --- | --- | --- | --- | --- |
| cold_A, cold_B | [cold](cold.md) | 14, 7 | 0, 0 | met |
| long_A (100 ms) | [long](long.md) | 16 | 2 | rail drift bounded, digital stage share missed |
| power_A, power_B | [power](power.md) | 13, 6 | 1, 1 | total met, digital stage share missed at the 50 % to 100 % load step |
| spectrum_A, spectrum_B | [spectrum](spectrum.md) | 4, 4 | 0, 0 | met |
| taperr_A, taperr_B | [taperr](taperr.md) | 14, 7 | 0, 0 | met |
| coldseq_A, coldseq_B | [coldseq](coldseq.md) | 16, 8 | 0, 0 | met |
| limits_A, limits_B, limits-burst_A, limits-burst_B | [limits](limits.md) | 5, 5, 5, 5 | 0, 0, 0, 0 | met |
| restore_A, restore_B | [restore](restore.md) | 9, 9 | 0, 0 | met, worst 72.24 and 72.25 µs from 384 codes with a frame in flight |
| compare-corr_A | [gradient comparison](gradient-comparison.md) | 5 | 0 | met |
| compare-power_A, compare-power-total_A | [gradient comparison](gradient-comparison.md) | 2, 1 | 3, 4 | missed, not chosen |
| fault-a_A, fault-a_B, without fix | [fault a](fault-a.md) | 3, 3 / 1, 2 | 0, 0 / 2, 1 | met, fault shown |
| fault-b_A, fault-b_B, without fix | [fault b](fault-b.md) | 4, 4 / 0, 0 | 0, 0 / 4, 4 | met, fault shown |
| fault-c_A, fault-c_B, without fix | [fault c](fault-c.md) | 4, 4 / 3, 3 | 0, 0 / 1, 1 | met, fault shown |
| fault-d_A, fault-d_B, without fix | [fault d](fault-d.md) | 3, 4 / 3, 2 | 1, 0 / 1, 2 | met and fault shown in B. Not met in A after three attempts (restored residual 28.12 dB against 29.00 dB, best 28.42 dB against 28.46 dB on earlier sources), and A without the fix misses the same check |
| fault-e_A, fault-e_B, without fix | [fault e](fault-e.md) | 5, 5 / 3, 3 | 0, 0 / 2, 2 | met, fault shown |
| crcerr_A, crcerr_B, without fix | [crcerr](crcerr.md) | 9, 9 / 3, 3 | 0, 0 / 6, 6 | met, fault shown |

The figures 25 dB analog within 20 ms and 45 dB total are met in every run with the
design's gradient, in both variants. The check that the digital stage adds 20 dB in every
0.25 ms interval is missed in four branches (power A branch 0, power B, long A both
branches). Two causes limit it, and the records give the arithmetic. In an uplink burst the
digital canceller's own floor is about 54 dB total at `MU_SHIFT` 17, so its share falls
under 20 dB whenever the analog stage is above 34 dB in that interval. At the return from
half to full load the leakage has drifted for 15 ms outside the occupied band, where
neither stage can see it.

The restored residual of fault d in A is not met after three attempts, and it stays
listed. With its fix the restore lands at 28.12 dB against 29.00 dB (27.92 dB against
28.46 dB on sources `57161804bbec7c3f`). The leakage drifts
for the 4.3 ms in which the walk replaces every tracking update, which costs the codes
from before the walk 2.20 dB, and the first walk step lies inside the good margin and
costs 0.84 dB more. A restore to the first step's codes therefore lands at 28.42 dB, the
best that a margin rule gives (fault d record). In A the run without the fix restores
the first step's codes too (28.41 dB), so A does not show the fault. B meets every check
and shows it.

## Tap controller schedule change

The model follows the schedule of the tap controller's RTL (tap controller section, RTL
structure). A pair's normal matrix and its factor come from the sums of the pair's first
half. A step whose solve engine work does not fit in `kSolveSlots` acts
`max(kSolveSlots, ceil((190 + C) / 2))` slots after its window's last slot, with `C` its
engine cycles, and the steps of windows that end in the meantime are made at that slot,
in order. A snapshot close therefore acts 1,167 slots late, the end of the measurement
3,355 slots, and a pair close after convergence 235 slots, plus 368 for each further
change-limit evaluation. The normalized sums `R'` and `p'` saturate to 36 bits where the
controller uses them, which no run reached.

Against sources `d284f6037ae7608e` the reported convergence moved by -0.6 to +0.6 ms.
With the design's gradient and every fix the total minimum moved by -0.6 to +1.1 dB and
the digital stage minimum by -0.3 to +1.0 dB. The analog minimum fell by at most 1.0 dB,
except in `limits-burst` A, where it fell from 32.39 to 29.28 dB. The runs of the
power-difference gradient moved by up to 6 dB either way. Three checks
newly pass (the digital stage share in power A branch 0 and taperr A branch 1, and the
divergence during the walk in fault d A without the fix). Four newly missed: three in the
restore run and the restore count of `compare-power_A`, whose gradient is not chosen. The
restore run meets its checks again on sources `5708deed3515b213`, whose sweep starts from
the first update held at the reach (restore record).

## Estimator snapshots and kernel bounds

The model now follows the RTL's architecture in two more ways (tap controller section,
Schedule). The controller's snapshots are the estimator's: the controller issues
`snap_start` once its codes are clean, the snapshot holds the windows that start after it,
a skipped window restarts it, and the estimator solves it with 64-bit operands and gives
it at its last window's solve slot. A snapshot close needs no engine work and acts at
`kSolveSlots`. Every engine constant is now the bound of one kernel of the engine as
built, with 64 cycles for the sequencer and some to spare (tap controller section). Pair
closes and the end of the measurement then act late by their kernels.

The runs were made after each change. The first change alone (sources `1bd425a8056edc7c`,
working tree, not kept) and both together (`ce238636c26e7bed`) are compared with
`57161804bbec7c3f` in each record. With the design's gradient and every fix, convergence
moved by -0.4 to +1.4 ms (`limits-burst` A the most), the analog minimum by -0.6 to
+2.8 dB, the digital stage minimum by -0.8 to +1.0 dB and the total minimum by -0.8 to
+0.6 dB. Every run without its fix still shows its fault.

| Check that changed its verdict | Before | Snapshots | And bounds |
| --- | --- | --- | --- |
| power A branch 0, digital stage share | 20.12 dB | 19.62 dB, missed | 19.44 dB, missed |
| power A branch 1, digital stage share | 19.78 dB, missed | 20.87 dB | 20.75 dB |
| taperr A branch 1, digital stage share | 20.96 dB | 19.88 dB, missed | 20.94 dB |
| compare-power A, analog from 25 dB | 36.25 ms, missed | 14.50 ms | 35.25 ms, missed |
| compare-power A, analog minimum | 19.55 dB, missed | 26.64 dB | 22.36 dB, missed |
| compare-power A, restores | 1, missed | 0 | 0 |
| compare-power-total A, analog from 25 dB | 34.25 ms, missed | 7.50 ms | 40.25 ms, missed |
| compare-power-total A, analog minimum | 24.52 dB, missed | 25.79 dB | 18.97 dB, missed |
| fault-d A without the fix, divergence during the walk | yes | no, missed | yes |
| fault-d B without the fix, restored residual | 13.44 dB, missed | 25.86 dB | 24.71 dB, missed |

The digital-stage verdicts moved with the burst and load intervals that they fall in, for
the two causes above. Power A branch 0 now misses in the interval after the return to full
load (26.25 ms), and taperr A branch 1 missed with the snapshots alone in a -38 dBFS burst
with the analog stage at 33.93 dB (35.75 ms). Neither is a change of the design's margin.

`make model-adapt-test` (under a second) runs the unit tests and the planted wrong
expectation. `make model-adapt-trace` (about a minute) records the controller's calls in
four runs and fails unless their logs equal the untraced runs'. Neither is listed here.

## Restores during the cold start

A re-measure after a restore could keep the baseline and load the canceller with convergence
reported, even when the restore had cut the response measurement or the ramp short. Now a
restore before the ramp has reached its target is followed by a new cold start, and one in
tracking before convergence resumes tracking in bypass until the convergence rule is met
(Supervisor and restore section). The controller's status now resets with it, and the
divergence threshold saturates at 32 bits instead of wrapping. `make model-adapt-test` checks
each of these.

Only compare-power-total_A changed, whose gradient is not chosen. Its restore at 12.46 ms cut
the second cold start's measurement short, and on the sources before the re-measure loaded
the canceller at 12.55 ms with no response measured. Now a third cold start follows:

```
    12.464 ms  branch 0  trigger: divergence
    12.468 ms  branch 0  restore done: 1 updates, largest step 256, 4.0 us after request
    12.625 ms  branch 0  canceller pre-cancels the baseline for the response measurement
    21.622 ms  branch 0  trigger: divergence
    24.904 ms  branch 0  analog stage reports convergence
    35.855 ms  branch 0  trigger: divergence
```

| Run | Analog from 25 dB | Analog min | Analog mean | Total min | Restores | Checks missed |
| --- | --- | --- | --- | --- | --- | --- |
| compare-power-total_A | 40.25 → 36.00 ms | 18.97 → 22.81 dB | 21.25 → 29.04 dB | 32.39 → 27.00 dB | 2 → 4 | 4 → 4 |

Every other log is unchanged byte for byte, so no verdict changed. Only the interval tables of
fault-c_B and fault-c_B_nofix differ, in one interval in the load phase after the loss of lock,
where the residual and baseline columns now read the reset value. The saturated divergence
threshold changed no decision in any run.
