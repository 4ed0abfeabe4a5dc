# Analog tap controller out of context

`make tap-controller-ooc` runs `flow/ooc.sh tap_controller` on the wrapper with everything under it
(`tap_sequencer`, `tap_sums`, `tap_engine` with its program ROM and product lane, `tap_supervisor`,
`tap_history`, `tap_pkg`) in A (`VARIANT` 0). It synthesizes with `read_slang` and
`synth_ecp5 -nowidelut` and places and routes with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context`, `dp_clk` at 163.84 MHz, first with the default seed and then with `--seed 2` on the
same netlist. `make tap-sequencer-ooc` does the same for `tap_sequencer` and `tap_sums` alone. Tools
were Yosys 0.69+post and nextpnr-0.11.1.

## Result

The wrapper does not meet its target. It reaches 59 MHz and takes 28,781 LUT sites, against the
requirements' estimate of 4,200 for the whole unit, so two controllers do not fit A. The sequencer
alone takes 21,701. The sum banks meet the target with margin.

| Run | dp_clk Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| wrapper, default seed | 59.01 | 28781 | 12179 | 28 | 4 |
| wrapper, seed 2 | 57.02 | 28781 | 12179 | 28 | 4 |
| `tap_sequencer` alone, default seed | 53.94 | 21701 | 7162 | 3 | 0 |
| `tap_sequencer` alone, seed 2 | 51.78 | 21701 | 7162 | 3 | 0 |
| `tap_sums` alone, default seed | 180.28 | 250 | 374 | 4 | 0 |
| `tap_sums` alone, seed 2 | 187.23 | 250 | 374 | 4 | 0 |

No log holds a hold violation. The wrapper's 28 EBRs are the history's eight, the sum banks' four,
the sequencer's three for its queue of pending windows and the engine's own. Its four `MULT18X18D`
are the engine's product lane, and the sequencer and the sum banks use none.

The worst path of the wrapper and of the sequencer alone is the spectrum rules of a pair close, a
chain of 33-bit additions and comparisons from `reference_spectrum` into the engine driver's
registers, with about 6 ns of logic and 11 to 12 ns of routing.

```
wrapper, default seed
Info:   clk-to-q  0.40  0.40 Source sequencer.reference_spectrum_TRELLIS_FF_Q_10.Q
Info:      setup  0.00  16.94 Source sequencer.pair_cycles_TRELLIS_FF_Q_8.DI
ERROR: Max frequency for clock 'dp_clk': 59.01 MHz (FAIL at 163.85 MHz)

sequencer alone, default seed
Info:    routing  1.15  1.55 Net reference_spectrum[14] (12,38) -> (14,42)
ERROR: Max frequency for clock 'dp_clk': 53.94 MHz (FAIL at 163.85 MHz)
```

## Runs before

| Run | Change before it | Unit | Fmax (MHz) | TRELLIS_COMB | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| 1 | first build | `tap_sums` | 89.13 | 244 | 0 |
| 2 | a register on each side of the running sum's adder | `tap_sums` | 178.48 | 244 | 0 |
| 3 | two banks for `FIRST` | `tap_sums` | 180.28 and 187.23 | 250 | 0 |
| 1 | first build | `tap_sequencer` | 35.33 | 18938 | 2 |
| 2 | reach products by shift and add, clamp in two stages, residual sums and anchor update one value a cycle | `tap_sequencer` | 54.13 | 17830 | 0 |
| 3 | window length from `det_valid`, look-ahead for `DITHER` 0, ordered setups, status without reset, residual channel in three stages | `tap_sequencer` | 53.39 and 53.06 | 18779 | 0 |
| 4 | canceller loads decided at the start of the step's slot | `tap_sequencer` | 53.94 and 51.78 | 21701 | 0 |
| 1 | first build with the engine, sequencer of run 2 | wrapper | 53.78 and 54.19 | 26339 | 4 |
| 2 | sequencer of run 3 | wrapper | 57.35, seed 2 stopped | 26495 | 4 |
| 3 | sequencer of run 4 | wrapper | 59.01 and 57.02 | 28781 | 4 |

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

## Cause of the size

The sequencer keeps the model's vectors (six sets of eight codes, the plus, pre-canceller and residual
weights, the snapshot's weights, the engine's steps) in flip-flops, and most of them have several
writers in the step logic, one for each place where the model assigns them. A backward trace of the
run 3 netlist from each register's inputs through the LUTs and carry cells gives this share of the
18,779 LUT sites, the first register reached taking a shared LUT:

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

No register group holds more than a fourteenth of the total. Bringing the sequencer near its share
needs a register file in distributed RAM for the code and weight vectors, written through one port by
the per-code loops that already exist, one shared clamp and comparison unit, and serial slot
arithmetic. That rework is not done.

## Not checked

The unit is timed alone with its ports unconstrained, so the paths from the estimator, the canceller
and the restore domain's handshakes are not timed. Only A was run. B has one controller and the same
logic.
