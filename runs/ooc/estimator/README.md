# Leakage estimator out of context

`make estimator-ooc` synthesizes `leakage_estimator` three times, for A (`VARIANT=0`) and the
two B halves (`VARIANT=1`, `HALF=0` and `HALF=1`), with `read_slang` and `synth_ecp5 -nowidelut`.
It then places and routes each netlist with `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --pre-pack flow/clocks.py --freq 164` and `CLOCK_SCALE=1.33333`, so `dp_clk` is
timed at 163.84 MHz, on seeds 1, 2 and 3, three runs side by side (`ESTIMATOR_OOC_JOBS`, 3 by
default). `flow/ooc.sh` has no seed setting, so it was used for the first run and for single blocks
only. Tools were Yosys 0.69+post and nextpnr-0.11.1. Runs 1 to 9 were made on an uncommitted tree
based on 1582d74, runs 10 to 16 on uncommitted trees based on ebd4e59 to 2b200bc. Logs stay in
`estimator/ooc/` of the build directory that ran them.

## Runs 17 to 24

Runs 17 to 24 were made with `make estimator-ooc ESTIMATOR_OOC_JOBS=9`, all nine runs side by side,
with Yosys 0.69+post and nextpnr-0.11.1, on an uncommitted tree based on 696fa6e. That tree also
changes how a `snap_start` cancels an earlier snapshot (estimator section of the specification, RTL
structure, Snapshots). The "before" figures are those of 696fa6e, which come back unchanged on a rerun.
Run 24 is on the final tree.

| Build | Seed | 696fa6e | Run 17 | Run 18 | Run 19 | Run 20 | Run 21 | Run 22 | Run 23 | Run 24 | Figure to reach |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A | 1 | 130.86 | 134.39 | 153.92 | 140.53 | 151.52 | 160.95 | 155.09 | 148.68 | 155.09 | 139.68 |
| A | 2 | 133.87 | 132.94 | 135.98 | 144.84 | 155.57 | 155.50 | 163.29 | 151.40 | 163.29 | 140.59 |
| A | 3 | 144.97 | 138.54 | 150.35 | 144.86 | 153.89 | 159.08 | 148.54 | 141.22 | 148.54 | 145.50 |
| B, half 0 | 1 | 142.33 | 158.76 | 157.13 | 158.81 | 132.93 | 160.93 | 146.35 | 139.74 | 146.35 | 153.37 |
| B, half 0 | 2 | 155.16 | 155.21 | 153.82 | 148.77 | 144.11 | 159.69 | 140.63 | 139.55 | 140.63 | 144.78 |
| B, half 0 | 3 | 136.39 | 136.20 | 155.74 | 137.27 | 143.84 | 161.92 | 139.88 | 148.46 | 139.88 | 140.90 |
| B, half 1 | 1 | 185.36 | 171.82 | 171.82 | 171.82 | 171.82 | 171.82 | 171.82 | 171.82 | 171.82 | above 164 |
| B, half 1 | 2 | 191.39 | 188.04 | 188.04 | 188.04 | 188.04 | 188.04 | 188.04 | 188.04 | 188.04 | above 164 |
| B, half 1 | 3 | 190.37 | 191.35 | 191.35 | 191.35 | 191.35 | 191.35 | 191.35 | 191.35 | 191.35 | above 164 |

All figures are in MHz. Run 24 meets the figure of every seed of A, but not of half 0 of B, whose
three seeds miss by 1.0 to 7.0 MHz; half 1 stays above 164 MHz. No run of A or half 0 meets the target
of 163.84 MHz. Run 21 met every figure, but its tree had the queue-head fault described below, so it
does not count. Run 24 packs A into 20,479 LUT sites and 22,298 flip-flops, half 0 of B into 20,866
and 22,767, and half 1 into 3,655 and 7,921, with 42, 42 and 24 `MULT18X18D` and 15, 15 and 0 EBRs.
Hold shows no violation in any run. Half 1 holds none of the changed logic apart from an unused slot
output of the window count, yet it packs into 3,655 LUT sites against 3,658 on 696fa6e and gives other
figures. Its netlist is the same in runs 17 to 24.

On 696fa6e five of the six runs of A and half 0 ended on the snapshot start. The subtraction
`window_slot - first_slot` and the compare `open_slot == first_slot` fed the enables of the whole
open-snapshot state in the cycle in which they were formed. Both are now registered a cycle ahead
from the values that the slots take in the next cycle (the window's first slot comes from the window
count a cycle before `window_start`), and the tail test takes the window position and `DET_WINDOW`
from registers of its own (run 17). Run 17 then ended in the `rho` divider in A and in the solve's
weight write in B, for example:

```
a_s2  132.94 MHz  rho_divider.busy -> phase decode (routing 3.34 ns) -> finishing -> digits….CE
a_s1  134.39 MHz  rho_divider.choice0 (routing 3.35 ns) -> digit -> (2.13 ns) -> diff0…
b0_s3 136.20 MHz  engine.weight_valid -> weight_index decode (2.38 ns) -> weights….CE (3.54 ns)
```

The fixes followed the paths one by one, and the estimator unit testbench passed after each change.
Run 18 decodes the divider's phases a cycle ahead into one flag per phase, gives the low segment's pick
a complemented copy of the choice so that each copy drives half of the loads, and decodes each weight's
write into the solve a cycle ahead. Run 19 picks the reciprocal a stage later from a registered index,
which also sees a quotient written in stage 0, so the bypass from the reciprocal divider is gone, and
decodes the enables of the window and snapshot weight copies a cycle ahead. Run 20 compares the head
of the solve-slot queue with the next cycle's count, a cycle earlier (run 19, a_s1 at 140.53 MHz:
`cycle_count` through the compare into `head_last`), and shifted the reciprocal divider's digits in
from a register of their own (run 19, b0_s3 at 137.27 MHz, the signs through the digit decode into
`bits` 2.95 ns away). The digit register was then placed as far away as the shift register had been
(b0_s1 at 132.93 MHz), so it was taken out again in run 21. Run 21 lets the `rho`, `total` and
`spectrum` dividers follow their operands while idle, so that `start` enables none of their wide
registers (run 20, b0_s3 at 143.84 MHz: `energy.done` with 3.41 ns of routing into the enables).

After run 21 the four-state smoke test (`make estimator-smoke`) failed in all four cases with no
`sol_valid` at all. The early compare of run 20 runs one cycle behind the head register, so when an
entry reaches an empty queue it first compares the power-up value of the head, which is unknown in
Icarus and could give a solve slot in a wrong cycle on the device. The hit now counts only once the
queue has held an entry for two cycles (run 22). Run 23 gave the digit of the `rho`, `total` and
`spectrum` dividers a register of its own (run 22, b0_s2 at 140.63 MHz: the `total` divider's phase-0
pick built from the digit decode). It moved the worst paths elsewhere and left three misses as well,
so it was taken out again, and run 24 is on the tree of run 22.

The worst paths of run 24:

```
a_s1  155.09 MHz  correlator[4].acc_q carry (routing 4.61 ns) -> high half carry chain -> high_ring
a_s2  163.29 MHz  rho_divider top segment -> sign -> next_choice -> choice0_n
a_s3  148.54 MHz  rho_divider top segment (routing 1.28 and 1.13 ns) -> sign -> next_choice -> choice0_n
b0_s1 146.35 MHz  engine.divider.remainder -> 50-bit subtraction -> sign (routing 2.81 ns) -> digit -> bits
b0_s2 140.63 MHz  total_divider.choice (routing 2.72 ns) -> digit decode (3.00 ns) -> phase-0 pick -> trial0
b0_s3 139.88 MHz  engine.divider.remainder -> 50-bit subtraction -> sign (routing 2.90 ns) -> digit -> bits
b1_s1 171.82 MHz  correlator[4].m2_b (routing 2.79 ns) -> MULT18X18D B input
```

Not fixed: the carry register between the two halves of a correlator accumulator is placed next to
the low half while the high half lands 50 to 70 columns away. Another carry register would add a cycle
to the window schedule, which every later step of the unit and the testbench count on. The reciprocal
divider's remainder loop is a 50-bit subtraction and a pick in one cycle by design, and its digit
decode into `bits`, which the placer keeps beside the quotient and the engine's reciprocal registers,
stays a long route on some seeds. A later reciprocal would need another gap in the program generator.
The `rho` and `spectrum` dividers' top segment, sign decode and choice, the B peer buffer read in
front of the drain pick and the solve's result lookup (`due_hit`) also reach 139 to 149 MHz on some
seeds. Each run ends on a different one of these paths, and a change to one moves the others by up to
20 MHz, so half 0 of B misses its figures on the final tree. The target of 163.84 MHz is not met.

## Runs 25 to 27

Runs 25 to 27 were made with `make estimator-ooc ESTIMATOR_OOC_JOBS=9`, with Yosys 0.69+post and
nextpnr-0.11.1, on an uncommitted tree based on 3658b7b. The "before" column is run 24, and half 0 of
run 24 came back unchanged when it was placed and routed again on 3658b7b. Run 27 repeats run 25 on the
final tree and gives the same figures.

| Build | Seed | Run 24 | Run 25 | Run 26 | Run 27 | Figure to reach |
| --- | --- | --- | --- | --- | --- | --- |
| A | 1 | 155.09 | 151.70 | 142.76 | 151.70 | 139.68 |
| A | 2 | 163.29 | 152.95 | 147.78 | 152.95 | 140.59 |
| A | 3 | 148.54 | 144.36 | 153.35 | 144.36 | 145.50 |
| B, half 0 | 1 | 146.35 | 152.16 | 131.46 | 152.16 | 153.37 |
| B, half 0 | 2 | 140.63 | 149.57 | 144.38 | 149.57 | 144.78 |
| B, half 0 | 3 | 139.88 | 154.61 | 145.16 | 154.61 | 140.90 |
| B, half 1 | 1 | 171.82 | 171.82 | 171.82 | 171.82 | above 164 |
| B, half 1 | 2 | 188.04 | 188.04 | 188.04 | 188.04 | above 164 |
| B, half 1 | 3 | 191.35 | 191.35 | 191.35 | 191.35 | above 164 |

All figures are in MHz. Run 25 packs A into 20,450 LUT sites and 22,315 flip-flops, half 0 of B into
20,790 and 22,784, and half 1 into 3,655 and 7,921, with 42, 42 and 24 `MULT18X18D` and 15, 15 and 0
EBRs. Hold shows no violation in any run. Half 0 of B now meets its figure on seeds 2 and 3 and misses
seed 1 by 1.21 MHz, and seed 3 of A drops below its figure by 1.14 MHz. No run meets the target of
163.84 MHz in A or in half 0 of B.

In two of the three half-0 runs of run 24 the reciprocal divider's signs left the end of the 50-bit
carry chain for the digit decode in front of `bits`, which the placer keeps beside the quotient and the
engine's reciprocal registers:

```
b0_s1  remainder -> carry chain (1.6 ns) -> less_*[49] (routing 2.81 ns, (58,41) -> (35,5)) -> digit -> bits.M
b0_s2  total_divider.choice0 (routing 2.72 ns) -> digit (routing 3.00 ns, (57,40) -> (24,8)) -> 2 LUTs -> trial0
```

The reciprocal divider now registers its three signs in `signs` and decodes each digit from them a
cycle later, so `bits` holds 28 digits and the last digit of the quotient is decoded from `signs` in
the cycle of `done`, when the engine takes it. No combinational path leaves the signs except into the
remainder selects and `signs`. In the `rho`, `total` and `spectrum` dividers Yosys had merged the three
choice registers into one, and ABC had built the low segment's pick through the digit decode, which is
pulled toward `digits`. Each segment's pick now takes the three signs from a copy of its own, and the
low segment from two, and a pick is two levels of two-way selects, which is exact because the signs of
`4R + b - kD` are ordered in `k`. The copies are cleared in different cycles of the check pass, so
synthesis cannot merge them, and the digit has a register of its own, written from the signs. Run 25
ends in the top segment of the `rho` and `spectrum` dividers, where the end of the carry chain now
reaches the digit register, a sign copy or another register 1.3 to 2.3 ns away, and once in A at the peer drain decode:

```
a_s1   151.70  rho_divider top segment -> negative (routing 1.44 ns) -> digit.DI
a_s3   144.36  sums.held_ready (routing 2.23 ns) -> pick_id -> next_step (routing 1.73 ns)
b0_s1  152.16  spectrum_divider top segment -> negative (routing 1.90 ns) -> low_fits.DI
b0_s2  149.57  spectrum_divider top segment -> carry chain output (routing 2.25 ns) -> flip-flop.DI
```

Run 26 took the decode out from in front of the digit register and the inverter out from in front of
`low_fits`, so that every sign copy was a flip-flop fed straight from the carry chain, with the digit
decoded as it shifts in. The placer then put the copies beside their loads, up to 2.55 ns from the
chain (b0_s1 at 131.46 MHz: `rho_divider` top segment, `negative` with 2.19 ns of routing into
`mid_signs`), so run 26 was taken out again and the final tree is that of run 25.

Every change was checked with `make estimator-lint`, `make estimator-test` (41 cases),
`make estimator-test-break` and `make estimator-smoke`, which all passed on the final tree. The three
dividers and the reciprocal divider were also compared with those of 3658b7b on 4,000 random
divisions at each width and 4,000 random reciprocals, divisors of 0 to 3 included, with no difference.
That comparison found 3,185 and 3,535 differences when a select of the new pick and a term of the
new digit decode were changed. It is not part of the repository. Not fixed: half 0 of B seed 1 and A
seed 3 miss their figures. The remaining paths are sign nets of the `rho` and `spectrum` dividers that
reach registers placed beside their loads, and the peer drain decode of A, and a change to one still
moves the others by up to 20 MHz.

## Result

The unit does not meet 164 MHz in A or in half 0 of B. Half 1 of B meets it on every seed. The
table below is run 16, the last run before runs 17 to 24, with the one-product solve engine. COMB counts the LUT sites
after packing, carry cells included.

| Build | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | COMB | FF | MULT18X18D | EBR | Hold |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A | 139.68 | 140.59 | 145.50 | 20479 | 22149 | 42 | 15 | no violation |
| B, half 0 | 153.37 | 144.78 | 140.90 | 20871 | 22618 | 42 | 15 | no violation |
| B, half 1 | 189.68 | 184.50 | 182.42 | 3658 | 7921 | 24 | 0 | no violation |

The requirements estimate 6,500 LUTs, 14 RAMs and 16 multipliers for the unit. The correlator
alone takes 24 multipliers and about 3,700 LUT sites. The solve engine with its queue takes about
9,000 LUT sites, 12 multipliers and 11 EBRs, and the results part (memories, energy unit, three
dividers, snapshot control) takes the rest.

The best figures of runs 10 to 16 are 154.56 MHz in A (run 13) and 156.05 MHz in half 0 of B
(run 15). Every run of runs 11 to 16 ends on a different path, and the last ones carry 2 to 4.6 ns
of routing on a single net in front of two or three levels of logic. This points to the spread of
a design of 20,000 sites rather than to one deep block. The worst paths of
run 16 are these, and none of them is fixed yet:

```
a_s1  139.68 MHz  window_log2 -> results.snap_needed… -> channel.follow_cycles… (static setting)
a_s2  140.59 MHz  channel.engine.fetched… (routing 4.57 ns) -> reciprocal select -> inverse_read…
a_s3  145.50 MHz  sums.pick_id… -> sums.next_step… (drain decode)
b0_s1 153.37 MHz  results.snap_start_late (routing 4.22 ns) -> open_member… -> snap_remaining….CE
b0_s2 144.78 MHz  results.due_now (routing 2.16 ns) -> due_snapshot…
b0_s3 140.90 MHz  rho_divider.busy… (routing 3.09 and 2.33 ns) -> rho_divider.digits….CE
```

The next fixes are local to each path. The reciprocals can sit in distributed memory read a cycle
later, which removes the 8-way select and the bypass from the operand stage. The tail test can
take the window position and setting from registers of its own. The snapshot-start, solve-slot and
divider-phase decodes can be made a cycle ahead, like the detect-slot enable. A path from a
correlator multiplier to its pair adder (run 13) needs a register behind each multiplier and one
more cycle in the schedule. After run 16 the solve-slot head got a valid flag, because its first
compare after an empty queue could read a stale entry, which the four-state smoke test showed. That adds one register and
one input to the compare, and it was not placed and routed again.

## How the figures were reached

Run 7 was the last run before the solve engine was added.

| Build | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | COMB | FF | MULT18X18D | EBR | Hold |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A | 152.09 | 160.85 | 152.18 | 11421 | 13143 | 30 | 4 | no violation |
| B, half 0 | 157.51 | 160.88 | 169.95 | 11804 | 13612 | 30 | 4 | no violation |
| B, half 1 | 189.68 | 184.50 | 182.42 | 3658 | 7921 | 24 | 0 | no violation |

Its worst paths were in the `rho` divider, from the choice registers through the pick of a
segment into its carry chain and from the top segment's carry chain through the sign decode into
the choice registers, and in one seed of A at the detect slot, whose enable reaches some 200
output registers.

```
a_s1 Info: Max frequency for clock 'dp_clk': 152.09 MHz (FAIL at 163.85 MHz)
     clk-to-q rho_divider.choice0… -> setup rho_divider.mid_diff…
a_s3 Info: Max frequency for clock 'dp_clk': 152.18 MHz (FAIL at 163.85 MHz)
     clk-to-q sums.window_end… -> setup det_ref_stale….CE
b0_s1 Info: Max frequency for clock 'dp_clk': 157.51 MHz (FAIL at 163.85 MHz)
     clk-to-q rho_divider.top_diff… -> setup rho_divider.choice0….DI
```

The detect-slot enable is now decided a cycle ahead (run 11), and the `rho` divider forms its low
segment a phase ahead (run 13).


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

## One product a cycle

Runs 10 to 16 have the engine that forms one 48x64-bit product a cycle from twelve registered
18x18 pieces, 12 `MULT18X18D` in place of 24, in a pipeline of 15 stages, with a new reciprocal
divider and the solve queue that leaves windows out (estimator section of the specification,
Solve). Alone (`flow/ooc.sh estimator_solve_engine`) the engine reached 160.54 MHz, limited by the
24-bit weight saturation built from two comparators, and 169.81 MHz with bit tests in their place.
The old reciprocal divider alone reached 147.78 MHz.

| Run | Change before it | A (MHz) | B half 0 (MHz) | B half 1 (MHz) |
| --- | --- | --- | --- | --- |
| 10 | one-product engine, queue without waiting | 58.42 to 59.21 | not run | not run |
| 11 | solve inputs normalized in four stages with the shift found as `r_even[0]` streams past, no read-during-write bypass behind the engine's memories, detect-slot enable decided a cycle ahead | 136.20 to 142.96 | not run | not run |
| 12 | shift and rounding constant ready before the load, window result looked up a cycle early | 136.87, 149.12 | 144.74 | not run |
| 13 | head of the solve-slot queue registered, reciprocal divider's prepare step out of its loop, `rho` divider's low segment formed a phase ahead | 150.11, 154.56 | 152.91 | not run |
| 14 | weight saturation a cycle later, term saturation split over two stages | 143.04 | 134.68, 146.91 | not run |
| 15 | value range tests a stage ahead of the saturation (program of 775 steps), `rho` divider without its zero test | 146.50 | 131.04, 156.05 | not run |
| 16 | negation folded into the last adder level, reciprocal subtractions doubled | 139.68 to 145.50 | 140.90 to 153.37 | 182.42 to 189.68 |

Run 10 was limited by the normalization of the solve inputs, a variable shift with rounding behind
a distributed-memory read, which had not been timed before because the engine hid it (run 9).

```
a_s1 ERROR: Max frequency for clock 'dp_clk': 58.42 MHz (FAIL at 163.85 MHz)
     clk-to-q results.channel.read_index… -> setup results.channel.snapshot_raw…DO…TRELLIS_FF_Q.DI
```

The shift is now found from `r_even[0]` as each stream goes past, and the words pass a register,
the rounding addition and a shift in steps of eight and of one. Yosys had also put a bypass
multiplexer behind every register-file memory for reads that meet a write, which the engine never
uses, so the memories carry `no_rw_check`. The remaining paths of runs 11 to 15 were each a few
levels of logic too many behind a wide fanout or a carry chain, and were cut one by one:

```
run11 a_s1 142.96 MHz  results.channel.due_hit… -> sol_w_q…DI
run12 a_s2 136.87 MHz  results.results.due_read… -> due_time (distributed memory) -> due_snapshot…DI
run12 b0_s1 144.74 MHz results.results.measure.rho_divider.choice2… -> mid_diff…
run13 a_s1 154.56 MHz  results.channel.engine.write_data… -> out_data…DI (five LUT levels)
run14 a_s1 143.04 MHz  results.results.energy.auto_energy… -> rho_divider (zero test of D)
run14 b0_s1 134.68 MHz results.channel.engine.accumulator_high… -> write_data…DI (five LUT levels)
run15 a_s1 146.50 MHz  results.channel.engine.negate_low… (routing 2.04 ns) -> held_low…M
run15 b0_s2 131.04 MHz results.channel.engine.divider.triple… -> sign (routing 3.01 ns) -> bits…M
```

The `rho` divider's zero test was redundant, because its saturation test already catches `D = 0`.
The low segment of each pass is now formed in phase 1 for all four candidates of the choice, so
phase 0 only picks one, and the change was checked against the former divider on 4,000 random
divisions at each width. Run 13 of half 0 of B met a path from a correlator multiplier to its pair
adder with 3.61 ns of routing, which a register behind each multiplier would cut at the cost of a
cycle in the schedule. It did not come back in runs 14 and 15 and was left.

The value saturation got its own stage in run 15, which added one cycle to the engine's write and
27 steps to the program. The term sum's negation now flips the two partial sums as they leave the
last adder level, so the negate flag no longer fans out in front of the 60-bit chain. The
reciprocal divider's three subtractions are formed twice, the second copy from complemented
registers that Yosys cannot merge with the first, so each sign drives half of the remainder.

## Not checked

Hold is read from each log by `flow/report.py`, which found no violation in any run. The unit
is timed alone, with its ports unconstrained, so the paths from the shell and to the tap
controller are not timed. Runs 1 to 7 have no solve engine. Runs 10 to 15 were made on one to
three of the nine builds each, to find the next path sooner, so only run 16 covers all nine. Half
1 of B holds no solve logic, so its netlist did not change from run 7 to run 16, and its three
runs in run 16 were placed and routed from the netlist synthesized at the start of run 16, before
the last change to the reciprocal divider, which it does not contain. A seed 3 of run 16 was started
twice by mistake, so both were stopped and the run was made again on its own. Run 7 was not better than run 6 in A (best seed 160.85 against 162.63 MHz), so the `rho`
divider's segment split is not shown to help.
