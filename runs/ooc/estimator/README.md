# Leakage estimator out of context

`make estimator-ooc` synthesizes `leakage_estimator` three times, for A (`VARIANT=0`) and the
two B halves (`VARIANT=1`, `HALF=0` and `HALF=1`), with `read_slang` and `synth_ecp5 -nowidelut`.
It then places and routes each netlist with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --pre-pack flow/clocks.py --freq 164` and `CLOCK_SCALE=1.33333`, so `dp_clk` is
timed at 163.84 MHz, on seeds 1, 2 and 3 side by side. The nine runs take about twelve minutes.
`flow/ooc.sh` has no seed setting, so it was used for the first run only. Tools were Yosys
0.69+post and nextpnr-0.11.1, on an uncommitted tree based on 1582d74. Logs stay in
`build/estimator/ooc/`.

## Result

The unit does not meet 164 MHz yet in A or in half 0 of B. The table below is run 7, before the
solve engine was added. The runs with the engine are under Solve engine. Half 1 of B meets it on every seed.
COMB counts the LUT sites after packing, carry cells included.

| Build | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | COMB | FF | MULT18X18D | EBR | Hold |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A | 152.09 | 160.85 | 152.18 | 11421 | 13143 | 30 | 4 | no violation |
| B, half 0 | 157.51 | 160.88 | 169.95 | 11804 | 13612 | 30 | 4 | no violation |
| B, half 1 | 189.68 | 184.50 | 182.42 | 3658 | 7921 | 24 | 0 | no violation |

The requirements estimate 6,500 LUTs, 14 RAMs and 16 multipliers for the unit. The correlator
alone takes 24 multipliers and about 3,700 LUT sites, and the results part (memories, energy
unit, three dividers, snapshot control) takes the rest. The solve engine would add to every
column.

The worst paths of the last run are in the `rho` divider, from the choice registers through the
pick of a 40-bit segment into its carry chain, and from the top segment's carry chain through
the sign decode into the choice registers. One seed of A is limited by the detect slot, whose
enable reaches some 200 output registers.

```
a_s1 Info: Max frequency for clock 'dp_clk': 152.09 MHz (FAIL at 163.85 MHz)
     clk-to-q rho_divider.choice0… -> setup rho_divider.mid_diff…
a_s3 Info: Max frequency for clock 'dp_clk': 152.18 MHz (FAIL at 163.85 MHz)
     clk-to-q sums.window_end… -> setup det_ref_stale….CE
b0_s1 Info: Max frequency for clock 'dp_clk': 157.51 MHz (FAIL at 163.85 MHz)
     clk-to-q rho_divider.top_diff… -> setup rho_divider.choice0….DI
```

A fourth divider segment would add 16 cycles to each division, and the detect slot leaves two
spare cycles, so the energy unit would have to finish 14 cycles earlier first. The detect-slot
enable can be decided a cycle ahead and copied per output group.

## How the figures were reached

The first build reached 90.24 MHz (A, `flow/ooc.sh`). The `rho` divider took a 51-bit
subtraction per quotient digit behind a multiplexer on its state, and chose the new remainder
across the full 102 bits in the same cycle.

```
Info: clk-to-q 0.40 0.40 Source results.results.measure.rho_divider.step…
Info: routing 1.00 2.04 Net results.results.measure.rho_divider.low_diff…
Info: setup 0.00 11.08 Source results.results.measure.rho_divider.step…
ERROR: Max frequency for clock 'dp_clk': 90.24 MHz (FAIL at 163.85 MHz)
```

The divider now runs each two-bit digit in three phases of one segment each, and takes its
segment of the chosen candidate from registers. Alone at `WIDTH=100` it went from 143.97 to
166.72 MHz. The energy unit alone reached 153.23 MHz, because the priority encoder over `r0`,
the rounding constant and a 49-bit addition sat in one cycle, so the shift now takes three
stages and the rounding constant is registered (167.76 MHz alone).

The full unit then showed several control signals with a wide fanout behind logic. The window
count decoded `DET_WINDOW` in the same cycle as `take`, which enables some 400 flip-flops. The
snapshot memory sat in distributed RAM behind a combinational address, the B peer buffer
compared its pointers into the enable of the 96-bit drain registers, and the solve-slot
queue compared its head into the enables of the snapshot outputs. Each of these is now decided
a cycle ahead and registered. The energy columns lost their shared clear, shift and add
multiplexer, and the divider keeps its digit choice out of the reset and start logic.

| Run | Change before it | A (MHz) | B half 0 (MHz) | B half 1 (MHz) |
| --- | --- | --- | --- | --- |
| 1 | first build, one run | 90.24 | not run | not run |
| 2 | divider in three phases, normalization in three stages | 125.06 to 132.86 | 123.96 to 128.50 | 183.32 to 184.95 |
| 3 | snapshot read address and drain registers | 130.57 to 148.41 | 128.30 to 135.63 | 176.09 to 180.77 |
| 4 | solve-slot queue, energy columns, divider choice registers | 149.05 to 154.13 | 149.72 to 157.11 | 176.09 to 180.77 |
| 5 | divider segments picked a phase early, drain decode registered | 157.23 to 160.88 | 151.17 to 162.52 | 173.43 to 194.17 |
| 6 | divider choice without reset multiplexer, drain count without adder | 148.65 to 162.63 | 151.72 to 167.36 | 182.42 to 189.68 |
| 7 | divider segments of 34, 40 and 28 bits, snapshot count kept as a count-down | 152.09 to 160.85 | 157.51 to 169.95 | 182.42 to 189.68 |

| 8 | solve engine added | 37.37 to 39.10 | 36.76 to 37.38 | 182.42 to 189.68 |
| 9 | engine's initial value and weight saturation a stage earlier and later | 46.00 to 47.02 | 44.17 to 46.56 | 182.42 to 189.68 |

A run of B half 1 before run 2 was stopped early and is not in the table. It showed the
`DET_WINDOW` decode in front of `take` at 114.39 to 124.49 MHz.

## Solve engine

Runs 8 and 9 include the LDL^H solve engine, with its two 48x64-bit products inferred from `*`
and one register behind each. The engine takes the unit from 11,421 to 22,232 LUT sites in A (run 9),
from 30 to 54 multipliers and from 4 to 18 EBRs. In run 8 every worst path went from the
engine's pipeline control through the accumulator, its saturation and the 24-bit saturation of
a weight, with about 10 ns of logic and 16 ns of routing.

```
a_s2 ERROR: Max frequency for clock 'dp_clk': 39.10 MHz (FAIL at 163.85 MHz)
     clk-to-q results.channel.engine.product_op… -> setup results.channel.engine.out_data…
     logic 10.28 ns, routing 16.29 ns (b0_s1)
```

Run 9 adds the diagonal load to the initial value a stage ahead and saturates each weight a
cycle after it is written. The worst path then runs from the register file's EBR output
through the operand select into the first product, with about 8 ns of logic and 9 to 10 ns of
routing. The nine runs took 32 minutes on a loaded machine.

```
a_s3 ERROR: Max frequency for clock 'dp_clk': 47.02 MHz (FAIL at 163.85 MHz)
     clk-to-q results.channel.engine.file_b_q.0.0.DOA13 -> setup results.channel.engine.product0…
```

The products and the wide rounding still sit in single stages. Splitting each product into
registered 18x18 pieces would add pipeline stages, and every stage adds about 25 cycles to a
solve, which the schedule of a window and a snapshot in one solve slot does not leave.

| Build | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | COMB | FF | MULT18X18D | EBR | Hold |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A | 46.93 | 46.00 | 47.02 | 22232 | 17799 | 54 | 18 | no violation |
| B, half 0 | 44.17 | 46.56 | 44.69 | 22525 | 18268 | 54 | 18 | no violation |
| B, half 1 | 189.68 | 184.50 | 182.42 | 3658 | 7921 | 24 | 0 | no violation |

## Not checked

Hold is read from each log by `flow/report.py`, which found no violation in any run. The unit
is timed alone, with its ports unconstrained, so the paths from the shell and to the tap
controller are not timed. Run 7 was not better than run 6 in A (best seed 160.85 against
162.63 MHz), so the segment split is not shown to help. Runs 1 to 7 have no solve engine.
