# Place and route of A and B with local reset copies and receive regions

These runs place and route A and B built with `ADAPT=0`, as in the earlier
records, after two changes:

* The SDRAM side's reset synchronizers of the capture path take `dp_rst` and
  `ctrl_rst` from local copies, one flip-flop in each source domain that the
  placer puts next to its synchronizer (commit `e66961a`).
* `flow/floorplan.py` keeps each receive link's fabric logic in a region in
  the lower corner of its side, where its lanes enter (commit `5a5d42c`; the
  runs used the same region code under a shorter comment).

Every run is `flow/pnr.sh <variant> <seed> heap`, nextpnr-ecp5 0.11.1, every
clock constrained, no allow-fail option. The netlists are A `330a06d46905`
and B `fd454971a4c3` (`BUILD=build ADAPT=0 flow/synth.sh A|B` at `e66961a`;
later commits change no RTL of these netlists). The crossing check is
`python3 tools/crossings.py <run>/routed.json --log <run>/pnr.log`. Up to
nine runs shared the machine with two testbench builds, so run times are long.

## Reset copies alone

With the floorplan of `5f0d789`, the release of the two SDRAM-side reset
synchronizers took 1.41 to 2.38 ns on every finished run, against 6.43 and
6.84 ns on A seeds 1 and 3 before the copies and the bound of 6.21 ns:

| Run | `dp_clk` | `sdram_clk` | Other clocks | Run time | CLKOS2 route | Reset release ctrl, dp to `sdram_clk` | Crossing check | Clocks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A seed 1 | 136.24 | 168.58 | `rx0_sclk` 156.37, `rx1_sclk` 143.80, `ctrl_clk` 72.04, `osc_clk` 85.60 | 3407 s | 2.00 ns | 2.24, 1.47 ns | pass | met |
| A seed 2 | | | | | | | | stopped while routing, 74,259 arcs left after 2,286 s of routing |
| A seed 3 | 140.17 | 146.01 | `rx0_sclk` 157.33, `rx1_sclk` 150.24, `ctrl_clk` 75.69, `osc_clk` 85.38 | 2301 s | 1.78 ns | 1.59, 1.60 ns | pass | `sdram_clk` misses by 0.339 ns |
| A seed 4 | 137.76 | 167.81 | `rx0_sclk` 162.15, `rx1_sclk` 141.36, `ctrl_clk` 83.41, `osc_clk` 87.18 | 729 s | 2.00 ns | 2.08, 1.92 ns | pass | met |
| A seed 5 | | | | | | | | stopped while routing, 96,084 arcs left after 2,272 s of routing |
| B seed 1 | 140.17 | 175.72 | `rx0_sclk` 123.84, `rx1_sclk` 140.69, `ctrl_clk` 72.64, `osc_clk` 83.62 | 456 s | 1.85 ns | 2.05, 1.80 ns | pass | met |
| B seed 2 | 126.09 | 171.35 | `rx0_sclk` 127.98, `rx1_sclk` 142.76, `ctrl_clk` 72.96, `osc_clk` 80.89 | 1042 s | 1.75 ns | 2.38, 1.85 ns | pass | met |
| B seed 3 | 131.11 | 180.25 | `rx0_sclk` 151.91, `rx1_sclk` 151.77, `ctrl_clk` 75.83, `osc_clk` 82.71 | 805 s | 1.78 ns | 1.41, 1.61 ns | pass | met |
| B seed 4 | 146.56 | 179.37 | `rx0_sclk` 147.28, `rx1_sclk` 144.20, `ctrl_clk` 77.87, `osc_clk` 84.85 | 791 s | 1.96 ns | 1.52, 1.57 ns | pass | met |

Frequencies are in MHz. The copies fixed the releases, but A routed badly:
seeds 2 and 5 were far from converging when they were stopped, and A seed 3
missed `sdram_clk` on the SDRAM controller's command choice, eight LUT levels
with 5.01 ns of routing in 6.85 ns between X45 and X57 of the top rows:

```
Info: Max frequency for clock '$glbnet$sdram_clock': 146.01 MHz (FAIL at 153.61 MHz)
Info: 1.84 ns logic, 5.01 ns routing
```

## Cause of the congestion

The heap placer left rows 60 to 94 of the die without a single LUT, although
the lanes of both receive links enter at rows 56 to 92. It pulled the receive
logic (2,786 and 2,776 cells) up to rows 20 to 55 and filled the upper part of
the die densely. In A seed 4, the 10 by 10 tile windows reached 695 of 800
LUT sites (87 %) at X40 to X49, Y10 to Y19, where the SDRAM controller, the
capture registers and the register bus meet. A recent nextpnr source
(`ecp5/arch.cc`, `Arch::place`) sets the heap placer's density target to 0.75
after the options are read, which explains why `--placer-heap-beta` changed
nothing in `12_fixes_four_seeds.md`.

## With the receive regions

The regions `receive0` (X2 to X22) and `receive1` (X104 to X124), both Y52 to
Y94, hold the logic cells of `shell.g_link[0].u_rx` and `shell.g_link[1].u_rx`
(5,928 cells in A). The elastic buffers stay free. The same netlists gave:

| Run | `dp_clk` | `sdram_clk` | Other clocks | Run time | CLKOS2 route | Reset release ctrl, dp to `sdram_clk` | Crossing check | Clocks |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A seed 1 | 140.73 | 171.82 | `rx0_sclk` 160.64, `rx1_sclk` 129.28, `ctrl_clk` 75.39, `osc_clk` 84.49 | 1008 s | 2.21 ns | 1.74, 1.55 ns | pass | met |
| A seed 2 | | | | | | | | stopped while routing, 25,967 arcs left after 4,325 s of routing |
| A seed 3 | 139.16 | 170.85 | `rx0_sclk` 155.91, `rx1_sclk` 138.66, `ctrl_clk` 73.03, `osc_clk` 84.93 | 1339 s | 1.66 ns | 1.80, 1.71 ns | pass | met |
| A seed 4 | 143.14 | 179.21 | `rx0_sclk` 152.37, `rx1_sclk` 156.64, `ctrl_clk` 73.70, `osc_clk` 84.62 | 1732 s | 2.17 ns | 1.78, 1.60 ns | pass | met |
| B seed 1 | 142.11 | 178.92 | `rx0_sclk` 148.08, `rx1_sclk` 127.91, `ctrl_clk` 75.55, `osc_clk` 85.38 | 475 s | 2.17 ns | 1.87, 1.41 ns | pass | met |
| B seed 2 | 147.08 | 174.64 | `rx0_sclk` 141.38, `rx1_sclk` 149.88, `ctrl_clk` 76.33, `osc_clk` 82.69 | 468 s | 2.31 ns | 1.60, 1.62 ns | pass | met |
| B seed 3 | 147.56 | 183.05 | `rx0_sclk` 163.91, `rx1_sclk` 143.97, `ctrl_clk` 73.06, `osc_clk` 82.74 | 505 s | 2.36 ns | 1.67, 1.41 ns | pass | met |
| B seed 4 | 134.93 | 173.73 | `rx0_sclk` 132.75, `rx1_sclk` 153.73, `ctrl_clk` 74.77, `osc_clk` 85.90 | 466 s | 2.03 ns | 1.76, 1.46 ns | pass | met |

Every finished run has no hold violation. A seed 1, the committed seed, now
routes in 1,008 s against 3,407 s, and B seeds take 466 to 505 s against 456
to 1,042 s. The lowest slack has moved to `rx1_sclk` on some seeds (0.320 ns
on B seed 1), on the deskew control's path through ten LUT levels,
which the placer packs at the top edge of the receive region (X107, Y59).

`make crossing-check CROSSINGS_FLOW=<these runs>` passes on seed 1 of both
variants (4,301 and 2,660 register pairs in 51 groups), and
`make crossing-check-faults` on A seed 1 catches all seven planted faults:

```
crossings: divider phase sample, CLKOS2 route 2.21 ns to clocks.phase_check.sampler.meta, dp_clk route 0.83 ns from CLKOP over 17 pips and 3 fixed connections
reset synchronizers              reset    ctrl_clk    sdram_clock           3   1.74 ns   6.21 ns  1 Tdst - setup
reset synchronizers              reset    dp_clk      sdram_clock           3   1.55 ns   6.21 ns  1 Tdst - setup
crossings: PASS, 4301 crossing register pairs in 51 groups, every one listed and bounded
crossing-check-faults: PASS
```

The register pair count of A fell from 4,543 to 4,301 with the new netlist,
in the capture commands (606 to 456 pairs) and the register bus status (1,443
to 1,351). Synthesis of the changed source grouped those cones differently.
Every row stays within its bound.

## Host side region (not adopted)

router2's congestion map of A seed 2 with the receive regions (`--router2-heatmap`,
iteration 17, 386 wires overused) put the overuse at X72 to X76, Y17 to Y21, on
nets of the register bus, the safety settings and the capture registers. A
region for the host side of the register bus and the capture registers
(`register_bus.host_spi`, `register_bus.regs`, `register_bus.safety`,
`capture.registers`, 6,270 cells) at X2 to X38, Y12 to Y50, beside the host
SPI pins, left the heap placer without a legal site on A seeds 1 and 2 and B
seed 1:

```
ERROR: Unable to find legal placement for cell 'capture.registers.ack_bit.stable_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_C_Z_LUT4_Z' of type 'TRELLIS_COMB' after 226983472 attempts
```

The cause of the failed legalization was not looked for, and the region is
not in the tree.

## Bitstream

`flow/bitstream.sh` (`make bitstream VARIANT=<V> SEED=1`) packs the routed
configuration of a run with `ecppack --compress`. On seed 1 of the runs with
the receive regions it wrote 739,272 bytes for A and 707,745 bytes for B in
about 2 s each. It failed, as it must, on a configuration cut short and given
a tile that does not exist (ecppack aborted with `map::at`) and on a run
folder without a configuration.

## Outcome

The floorplan with the receive regions is in the tree. A seeds 1, 3 and 4 and
B seeds 1 to 4 meet every clock with no hold violation and pass the crossing
check, so the committed seed of each variant is signed off with at least one
of three other seeds. A seed 2 did not route with either floorplan: router1
went from 54,668 to 25,967 arcs in the last 2,000 s and then hovered there, so
it was stopped. Not run: the complete image of either variant.
