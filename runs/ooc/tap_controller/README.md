# Analog tap controller out of context

`make tap-controller-ooc` runs `flow/ooc.sh tap_controller` on the wrapper with everything under it
(`tap_sequencer`, `tap_sums`, `tap_engine` with its program ROM and product lane, `tap_supervisor`,
`tap_history`, `tap_pkg`) in A (`VARIANT` 0). It synthesizes with `read_slang` and
`synth_ecp5 -nowidelut` and places and routes with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context`, `dp_clk` at 163.84 MHz, first with the default seed and then with `--seed 2` on the
same netlist. `make tap-sequencer-ooc` does the same for `tap_sequencer` and `tap_sums` alone. Tools
were Yosys 0.69+post and nextpnr-0.11.1.

## Result

Neither unit meets its target. The sequencer alone takes 13,843 LUT sites (21,701 before the
area work) and reaches 77.6 MHz (53.9 before), against its share of 6,000 LUT sites and
163.84 MHz. Its run 11 is the only one on the sources with the restore and status fixes; the
table's rows are run 10's. The wrapper took 21,831 LUT sites (28,781 before) and reached 75.3 MHz
(59.0 before) with the sequencer of run 10, and was not run again. Two controllers still do
not fit A. The sum banks are unchanged and meet the target with margin.

| Run | dp_clk Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- |
| wrapper, default seed | 75.27 | 21831 | 10757 | 153 | 29 | 4 |
| wrapper, seed 2 | 79.80 | 21831 | 10757 | 153 | 29 | 4 |
| `tap_sequencer` alone, default seed | 78.11 | 13636 | 5384 | 121 | 3 | 0 |
| `tap_sequencer` alone, seed 2 | 78.29 | 13636 | 5384 | 121 | 3 | 0 |
| `tap_sums` alone, default seed | 180.28 | 250 | 374 | 0 | 4 | 0 |
| `tap_sums` alone, seed 2 | 187.23 | 250 | 374 | 0 | 4 | 0 |

No log holds a hold violation. `TRELLIS_RAMW` counts the write ports of the distributed RAMs, whose
storage is in the `TRELLIS_COMB` count. The sum banks' rows are from the run before, as their source
has not changed.

The worst paths are now spread over several step decisions, each about 12.5 to 13.3 ns, of which 4
to 5 ns is logic. In the sequencer alone it is a move of one code on the default seed (`code_index`
through the target and code selections, the gap to the target and the limit into `codes`) and the
early load decision on seed 2 (the re-measure threshold through the failure test into
`cfg_active`). In the wrapper it is the first clamp stage on both seeds (`code_index` through the raw
step's RAM read, its saturation and the limit comparison into `clamp_value`).

```
sequencer alone, default seed
Info:   clk-to-q  0.40  0.40 Source code_index_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  12.80 Source codes_TRELLIS_FF_Q_25.DI
ERROR: Max frequency for clock 'dp_clk': 78.11 MHz (FAIL at 163.85 MHz)

sequencer alone, seed 2
Info:   clk-to-q  0.40  0.40 Source div_threshold_TRELLIS_FF_Q_27.Q
Info:      setup  0.00  12.77 Source cfg_active_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'dp_clk': 78.29 MHz (FAIL at 163.85 MHz)

wrapper, default seed
Info:   clk-to-q  0.40  0.40 Source sequencer.code_index_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  13.29 Source sequencer.clamp_value_TRELLIS_FF_Q_3.DI
ERROR: Max frequency for clock 'dp_clk': 75.27 MHz (FAIL at 163.85 MHz)
```

## Runs before

| Run | Change before it | Unit | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | first build | `tap_sums` | 89.13 | 244 | not kept | 0 |
| 2 | a register on each side of the running sum's adder | `tap_sums` | 178.48 | 244 | not kept | 0 |
| 3 | two banks for `FIRST` | `tap_sums` | 180.28 and 187.23 | 250 | 374 | 0 |
| 1 | first build | `tap_sequencer` | 35.33 | 18938 | not kept | 2 |
| 2 | reach products by shift and add, clamp in two stages, residual sums and anchor update one value a cycle | `tap_sequencer` | 54.13 | 17830 | not kept | 0 |
| 3 | window length from `det_valid`, look-ahead for `DITHER` 0, ordered setups, status without reset, residual channel in three stages | `tap_sequencer` | 53.39 and 53.06 | 18779 | 7129 | 0 |
| 4 | canceller loads decided at the start of the step's slot | `tap_sequencer` | 53.94 and 51.78 | 21701 | 7162 | 0 |
| 5 | spectrum rules in three stages, plus side, residual sums, engine steps, raw steps (two banks) and follow offsets in distributed RAM, pre-canceller kept in the load registers, saturations by sign bits, registered schedule sums and one act-slot comparator, queue front in stages, ramp and margin products without barrel shifters, snapshot weights copied into RAM, one writer for the loads, 33-bit mailbox word | `tap_sequencer` | 65.16, seed 2 not run | 14555 | 5405 | 0 |
| 6 | clamp limits registered and raw steps saturated to 20 bits, anchor in RAM, snapshot end slot from registered settings, residual channel in three stages, snapshot results read from the estimator's ports, snapshot noise registered | `tap_sequencer` | 73.43, seed 2 not run | 13444 | 5098 | 0 |
| 7 | re-measure test in its integer form, codes through one write port, codes-at-target registered | `tap_sequencer` | 79.78, seed 2 not run | 13307 | 5099 | 0 |
| 8 | clamp in three stages | `tap_sequencer` | 78.54, seed 2 not run | 13638 | 5237 | 0 |
| 9 | reach of a requested limit, lowered baseline and engine-free base registered | `tap_sequencer` | 77.71, seed 2 not run | 13675 | 5347 | 0 |
| 10 | comparisons with the margin products registered | `tap_sequencer` | 78.11 and 78.29 | 13636 | 5384 | 0 |
| 11 | restore before tracking leads to a new cold start, status reset with the controller, schedule miss against the pair's ready slot | `tap_sequencer` | 77.59 and 77.75 | 13843 | 5418 | not noted |
| 12 | `snap_first`, the trigger's own command slot, a step held for a `det_valid` of its own cycle (sources of `3658b7b`) | `tap_sequencer` | 77.60 and 79.05 | 14637 | 5531 | 0 |
| 1 | first build with the engine, sequencer of run 2 | wrapper | 53.78 and 54.19 | 26339 | not kept | 4 |
| 2 | sequencer of run 3 | wrapper | 57.35, seed 2 stopped | 26495 | not kept | 4 |
| 3 | sequencer of run 4 | wrapper | 59.01 and 57.02 | 28781 | 12179 | 4 |
| 4 | sequencer of run 10 | wrapper | 75.27 and 79.80 | 21831 | 10757 | 4 |

The engine changed between the wrapper runs as well, so their differences are not the sequencer's
alone.

The first build of the sum banks read the running sum from its EBR, added the window's word and
wrote it back in one cycle, 4.1 ns of EBR clock-to-output in front of a 50-bit carry chain. Each side
of the adder now has its own register, and a word takes four cycles from its address to its write.

The first build of the sequencer had the clamp of a code in one cycle, 28 ns from the code index
through the limits, the clamp and the step to the held-at-reach test, and Yosys mapped the two
products of `N` with a step limit onto `MULT18X18D`. The clamp now takes two stages and `N` (1 to 3)
multiplies by shift and add. The first wrapper run showed the residual channel of the end of the
measurement in one cycle, from the mailbox write index through three 8:1 selections and a 32-bit sum
into `mbox_wr_data`, 18.6 ns of which 13.3 ns were routing. It now takes three register stages.

Run 4 added 2,922 LUT sites. Deciding a load at the start of its slot needs the eight refined
pre-canceller values at once, sixteen saturating 25-bit additions, and a fourth source for the
load registers. It was kept because a load decided later could miss the multiframe boundary that
follows its slot and reach the canceller 512 slots late.

Runs 5 to 10 rebuilt the storage and cut the long sums. The vectors that are touched one value at a
time moved into distributed RAM with one write port each (plus side, residual sums, snapshot weights,
engine steps, raw steps, follow offsets, anchor). The pre-canceller is now the load in force, so
the run 4 refinements add to the load registers and no copy is kept. The snapshot results are read
from the estimator's ports, which hold them until the next `snap_done`. Most of the LUTs of run 4's
loads were two 32-bit comparisons in every saturation. In the backward trace the load registers fell
from 3,937 LUT sites to 1,174 once every saturation used the sign bits and the loads had one writer.
The spectrum rules, the residual channel, the clamp and the schedule sums each gained register
stages, and the comparisons with the margin products and with the codes' target are registered. A
step reads each of these at least two cycles after its inputs last changed, as the comments in the
source explain. Runs 8 and 9 added stages but did not raise Fmax, because the next paths were within
a few percent of the one removed.

Every version that was placed passed all 20 short cases of `make tap-controller-test` with
`schedule_miss` low. Runs 5 to 9 were placed on the default seed only.

## Cause of the size

Before run 5 the sequencer kept the model's vectors (six sets of eight codes, the plus,
pre-canceller and residual weights, the snapshot's weights, the engine's steps) in flip-flops, and
most of them had several writers in the step logic, one for each place where the model assigns them.
A backward trace of the run 3 netlist from each register's inputs through the LUTs and carry cells
gave this share of the 18,779 LUT sites, the first register reached taking a shared LUT:

| Registers | LUT sites | Flip-flops |
| --- | --- | --- |
| `target` | 1330 | 128 |
| mailbox write word | 1282 | 66 |
| `pair_raw` | 1269 | 256 |
| `anchor` | 1236 | 128 |
| `precancel_i`, `precancel_q` | 1082 | 384 |
| `act_slot` | 879 | 32 |
| `residual_sum_i`, `residual_sum_q` | 895 | 448 |
| `codes` | 783 | 128 |
| residual channel stages | 1434 | 100 |
| `engine_free`, `after_work`, `clean_after` | 755 | 96 |

The same trace of the run 10 netlist (Yosys counts, 12,718 LUT sites with a distributed RAM counted
as four) gives:

| Registers | LUT sites | Flip-flops |
| --- | --- | --- |
| `cfg_load_i`, `cfg_load_q` | 1174 | 384 |
| mailbox write word | 627 | 76 |
| `clamp_value`, `bound` and the clamp stages | 996 | 110 |
| `at_target` (the 128-bit comparison) | 511 | 1 |
| `cfg_active` (the early snapshot and load decisions) | 451 | 1 |
| `act_slot` | 432 | 32 |
| residual channel stages | 1002 | 79 |
| `target` | 410 | 65 |
| `engine_free`, `after_work`, `clean_after` | 723 | 96 |

What is left is spread thinly, and no further change of the kind made here gains more than a few
hundred LUT sites. The eight refined loads must be formed in the step's first cycle (sixteen 25-bit
additions), and the codes, issued, last good, base and target codes stay in flip-flops because the
steps copy and compare them whole. Reaching 6,000 LUT sites needs a different structure: every
vector and slot register in one distributed RAM behind a single 32-bit arithmetic unit, with the
steps as a microprogram, and the whole-vector copies and comparisons replaced by loops and by flags
kept as the codes are written. That rework is not done.

## Not checked

The unit is timed alone with its ports unconstrained, so the paths from the estimator, the canceller
and the restore domain's handshakes are not timed. Only A was run. B has one controller and the same
logic. The sequencer now reads `snap_w_i`, `snap_w_q`, `snap_rho`, `snap_total` and `snap_spectrum`
after `snap_done`, which relies on the estimator holding them until its next `snap_done`, as
`leakage_estimator` does. The unit testbench drives them the same way, and no test changes them in
between.
