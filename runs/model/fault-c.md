# Fault (c): step limit through loss of PLL lock (A and B)

Model sources: sha256 prefix `ce238636c26e7bed` (see the README). The last table compares
them with sources `57161804bbec7c3f`, whose logs give the figures of the earlier sources
`5708deed3515b213`. The schedule table compares those with sources `d284f6037ae7608e`, and
the loss of lock at 12 ms comes from sources `e908f421e3e5f141`. This run's command:

```
build/model/adapt/adapt_run fault-c A     # and B
build/model/adapt/adapt_run fault-c A --without-fix
```

Full log and 0.25 ms interval table with the codes: `build/model/adapt/runs/` (not
committed).

Setup as the cold-start run with `STEP_LIMIT` 128 (register reset value 256). From 10 ms
code 0 is pushed by the step limit every update until held at the reach. On the first held
update (at 12 ms at the latest) PLL URC unlocks for 1 ms: `ctrl_clk` and `dp_clk` reset,
and the restore domain sees the clock stop after 64 oscillator cycles and restores.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| loss of lock | 10.871 ms | 10.871 ms | 10.746 ms | 10.746 ms |
| distance at restore start | 336 codes | 336 codes | 320 codes | 320 codes |
| loss of lock to settled | 10.09 µs | 12.08 µs | 8.25 µs | 10.23 µs |
| largest DAC step after the loss | 256 | 128 | 256 | 128 |
| step limit the controller reads back after relock | 128 | 128 | 128 | 128 |

The loss of lock moved from 12 ms to the first held update because the held-divergence
rule (fault d record) restores a branch after eight updates at the reach, and the distance
fell from 368 to 336 codes. With the loss still at 12 ms, B restored first and stood 16
codes from the last good codes at the loss, so the distance check missed in the run with
the fix. The other figures are unchanged. Without its own copy the restore domain took the
step limit from the register bus, which had reset to 256, so it stepped twice the host's
limit. The controller's read back shows 128 in both runs because the model's host writes
its settings again after relock. Unchecked: a read from the register bus in the first
cycle after its reset.

## Tap controller schedule change

Under the engine schedule (README) the first held update, and with it the loss of lock,
came 0.13 ms (A) and 0.24 ms (B) later. Every other figure is unchanged.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| loss of lock | 10.633 → 10.767 ms | 10.633 → 10.767 ms | 10.517 → 10.759 ms | 10.517 → 10.759 ms |
| distance at restore start | 336 → 336 codes | 336 → 336 codes | 336 → 336 codes | 336 → 336 codes |
| loss of lock to settled | 10.09 → 10.09 µs | 12.08 → 12.08 µs | 10.09 → 10.09 µs | 12.08 → 12.08 µs |

## Estimator snapshots and kernel bounds

With the estimator's snapshots and the kernel bounds (README) the cold start ends earlier.
In A convergence is now reported at 10.35 ms, before the loss of lock, where it came at
18.39 ms after the relock before. The first held update, and with it the loss of lock,
came 0.10 ms (A) and -0.01 ms (B) later. In B the push stood 320 codes from the last good
codes instead of 336, and the restore took 10.23 µs instead of 12.08 µs. Every check still
passes, and the fault shows in both variants as before.

| Figure | A without the fix | A with the fix | B without the fix | B with the fix |
| --- | --- | --- | --- | --- |
| loss of lock | 10.767 → 10.786 → 10.871 ms | 10.767 → 10.786 → 10.871 ms | 10.759 → 10.759 → 10.746 ms | 10.759 → 10.759 → 10.746 ms |
| distance at restore start | 336 → 336 → 336 codes | 336 → 336 → 336 codes | 336 → 336 → 320 codes | 336 → 336 → 320 codes |
| loss of lock to settled | 10.09 → 10.09 → 10.09 µs | 12.08 → 12.08 → 12.08 µs | 10.09 → 10.09 → 8.25 µs | 12.08 → 12.08 → 10.23 µs |

Each cell gives sources `57161804bbec7c3f`, the snapshot change alone (`1bd425a8056edc7c`)
and both changes (`ce238636c26e7bed`).
