# Capture path and SDRAM controller out of context

`make capture-ooc` synthesizes `capture_path` alone (`read_slang`, `synth_ecp5 -nowidelut`) and
places and routes it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context` on
seeds 1, 2 and 3, side by side. Every clock runs at 4/3 of its frequency: `sdram_clk` and
`sdram_clk_shift` at 204.8 MHz, `dp_clk` at 163.84 MHz, `ctrl_clk` at 40.96 MHz. The run takes
about 45 to 80 s, depending on the load. Tools were Yosys 0.69+post and nextpnr-0.11.1, on
uncommitted trees based on 1582d74 and 01e9ab7. Logs stay in `build/capture-rtl/ooc/` unless
`CAPTURE_BUILD` names another folder.

`flow/ooc.sh` cannot time this unit. nextpnr places I/O logic only at constrained pads, so it
stops with `ODDRX1F 'pins.we_out' Q output must be connected only to a top level output`, and
its clock script knows `sdram_clk` only by the top level's net name, so it would time it at
164 MHz. The make target therefore cuts the 57 DDR pin cells and the 32 tristate buffers out
after synthesis and makes their nets ports, as the link shell's out-of-context runs do, and
gives each clock its own frequency. `make capture-pins` places the pin cells with the project's
pinout in a small top level instead (57 of 57 pin registers packed into I/O logic).

## Result

`sdram_clk` still misses 204.8 MHz on every seed, after two further attempts at the causes
found in the first run. The best figure is 184.37 MHz (seed 2). `dp_clk` and `ctrl_clk` pass,
and no hold violation is reported.

| Seed | `sdram_clk` first run (MHz) | `sdram_clk` now (MHz) | `dp_clk` (MHz) | `ctrl_clk` (MHz) | Result |
| --- | --- | --- | --- | --- | --- |
| 1 | 167.11 | 175.90 | 185.98 | 151.88 | miss |
| 2 | 162.05 | 184.37 | 179.24 | 179.76 | miss |
| 3 | 157.88 | 180.67 | 185.32 | 164.99 | miss |

After packing, the unit takes 2495 LUT sites (COMB, carry and distributed RAM included), 1575
flip-flops, 2 EBRs and no multiplier, against 2451, 1565 and 2 in the first run. Before the cut,
synthesis reports 1937 LUT4, 172 CCU2C, 16 TRELLIS_DPR16X4 and 2 PDPW16KD.

```
capture_path out of context, seed 2, nextpnr exit 1
clock                          Fmax MHz     target   slack ns  result
ctrl_clk                         179.76      40.96     18.851  PASS
dp_clk                           179.24     163.85      0.524  PASS
sdram_clk                        184.37     204.83     -0.542  FAIL
hold: 0 violations reported after routing
```

## Cause and fix

The first run found two causes. On seed 1 the capture FIFO's block RAM drove the register
behind it with 4.26 ns of clock-to-output. On seeds 2 and 3 a path ran from a controller
flip-flop through SELECT into the bank table, seven LUTs deep with 4.5 to 4.7 ns of routing.

The second attempt removed the block RAM path. Yosys does not map a fabric register into the
EBR, so the FIFO now instantiates two `PDPW16KD` blocks of 512 × 36 bits with
`REGMODE = "OUTREG"` and write address bit 9 selecting the block. The EBR output register
takes the place of the fabric register, so a word still reaches the five staged words two
cycles after its fetch. `DP16KD` could not be used, because Yosys' `cells_bb.v`, which every
synthesis script here reads, declares `PDPW16KD` but not `DP16KD`. A behavioural model is in
`rtl/sim/ecp5/PDPW16KD.v`. No block RAM path is the worst `sdram_clk` path on any seed after
this change, but the SELECT paths then set the figure on all three seeds (158.88, 149.59 and
154.08 MHz), so this change alone raised nothing.

The third attempt cut the logic between SELECT's choice and the registers behind it.

* The bank counters and open flags are written a cycle after ISSUE, from registered copies of
  the command, with every count loaded one lower. The readiness terms add the copy back, so
  they still see the table as ISSUE leaves it. This takes the two LUTs of each counter update
  out of the paths that start at SELECT.
* `free` is a register formed from the next burst state, and the job choice (refresh, page,
  readback) is a register formed from the requests as they stand after a NOP. SELECT can only
  be free after a NOP or a BURST TERMINATE, so the registered choice is exact whenever it is
  used. Each command choice is then one LUT of four flip-flops.
* "Two or less" of every count is kept in a flip-flop of its own, the page flags are formed
  for the current and the next page and chosen by the last word at the end, and both readback
  pending counts are formed ahead of the READ choice.

None of these changes alters a command on the pins. The previous controller and the new one
were run side by side in a Verilator bench with random traffic, kept outside the tree (4 seeds of 10^6
cycles, about 300 page writes, 600 ACTIVATEs and 1,800 READs each) and gave the same outputs
in every cycle.

| Change | `sdram_clk` seeds 1 / 2 / 3 (MHz) | LUT sites | FFs | Checks passed |
| --- | --- | --- | --- | --- |
| first run | 167.11 / 162.05 / 157.88 | 2451 | 1565 | |
| EBR output register | 158.88 / 149.59 / 154.08 | 2480 | 1534 | lint, smoke, test |
| table written a cycle late, `free` registered | 170.21 / 164.85 / 156.72 | 2477 | 1551 | lint, smoke, test, bench |
| job choice registered | 170.59 / 175.25 / 163.13 | 2490 | 1552 | lint, bench |
| `free` from the choice, pending counts formed early, ORed flags registered | 165.48 / 173.25 / 168.04 | 2484 | 1555 | lint, bench |
| count flags in flip-flops, page flags for both targets | 164.85 / 175.32 / 170.62 | 2488 | 1578 | lint, test, bench |
| ORed flags dropped again (final) | 175.90 / 184.37 / 180.67 | 2495 | 1575 | lint, smoke, test, bench |

Lint is `make capture-lint`, smoke is `make capture-smoke`, test is `make capture-test` (51
runs) and bench is the comparison against the first run's controller.

The same logic as the final row with three unused registers left in gave 170.15 / 173.52 /
185.15 MHz, so differences of about 10 MHz between neighbouring rows are within the placer's
spread.

## What is left

The target is not met after three attempts, and the best figure is 184.37 MHz (seed 2). The
worst paths now end at the readiness flags rather than at SELECT's consumers: the D input of a
flag collects the registered copies of the last command, the count flags, the bank choice and
the row compare in five to six LUTs, with about 4 ns of routing out of 5.4 to 5.7 ns. On seed 3
the row compare (a 4:1 row select and a 13-bit compare) is the worst path. A further step would
register the per-bank readiness terms a cycle earlier, which needs the command of the current
cycle and therefore a second guard cycle after every table command. That would delay commands
that the part's two-cycle figures (tRRD, tWR, tMRD) allow, which the model does not do.

Not checked here: the I/O timing of the pins, including the pin clock's phase against them (the
interface budget in the specification is computed from assumed figures), and the full-chip
timing.

## Page row compare fix

The unit testbench's trace `chain_to_wrong_row` found that the page row compare lagged a
page change by one cycle. The compare was registered from the current page target, so in
the cycle after a page's last word it still held the ending page's row. When that page ended
with BURST TERMINATE and the next page was ready, the WRITE in the following cycle went to
the next page's bank while the bank held another row. The page compare now reads its own copy
of the page target, which moves to the next page one cycle before the target, and the
look-ahead's check that a further page exists moves with the last word. This adds 15
flip-flops and no logic level to the compare.

A first version selected between the page and look-ahead compares with the last word. That
added a LUT to the compare, and the compare became the worst `sdram_clk` path on seeds 2 and
3, so it was replaced by the copy of the target.

The figures recorded above do not come back from the committed source with the same tools and
seeds: it now gives 2512 LUT sites and 158.15 / 165.51 / 181.19 MHz. The fix is therefore
compared with that rerun on seeds 1 to 6 (`make capture-ooc CAPTURE_SEEDS="4 5 6"` for the
further seeds, with `CAPTURE_BUILD` set to a folder of its own for each source).

| Seed | `sdram_clk` before (MHz) | last-word select (MHz) | target copy, final (MHz) |
| --- | --- | --- | --- |
| 1 | 158.15 | 162.15 | 181.52 |
| 2 | 165.51 | 177.97 | 167.56 |
| 3 | 181.19 | 170.71 | 174.09 |
| 4 | 172.71 | 177.30 | 171.73 |
| 5 | 175.96 | 157.36 | 169.38 |
| 6 | 177.43 | 179.47 | 182.58 |
| mean | 171.83 | 170.83 | 174.48 |
| LUT sites / FFs | 2512 / 1575 | 2483 / 1575 | 2517 / 1590 |

With the final version `dp_clk` and `ctrl_clk` pass on all six seeds (`dp_clk` 185.46 MHz or
more), and no hold violation is reported. The last-word select missed `dp_clk` on seed 4
(161.13 MHz), although it changes no `dp_clk` logic. Judged by the net names in the logs, no
worst `sdram_clk` path of the final version ends at the row compare. They end at the readiness
flags, the pop register and the capture FIFO's read pointer.

```
capture_path out of context, seed 1, nextpnr exit 1
clock                          Fmax MHz     target   slack ns  result
ctrl_clk                         171.14      40.96     18.571  PASS
dp_clk                           220.75     163.85      1.573  PASS
sdram_clk                        181.52     204.83     -0.627  FAIL
hold: 0 violations reported after routing
```

The differences between the columns are within the spread of about 10 MHz between seeds, so
the fix neither gains nor loses measurably. `sdram_clk` still misses 204.8 MHz on every seed.
