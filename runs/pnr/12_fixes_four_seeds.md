# Place and route of A and B after the host, capture, SYSREF and tap controller fixes

These runs place and route A and B built with `ADAPT=0` (the estimators and
tap controllers left out, as in the earlier records) after the fixes of the
host SPI slave, the capture registers and the SYSREF status. Every run is
`flow/pnr.sh <variant> <seed> heap` unless it says otherwise, nextpnr-ecp5
0.11.1, every clock constrained, no allow-fail option. The tap controller
fixes change no cell of these netlists.

## Routability of A before the fixes

The first runs used the netlists of the sources before the fixes (A
`93b5d1326e74`, B `539d357c2140`). B seed 1 met every clock in 873 s
(`dp_clk` 129.30 MHz, `sdram_clk` 164.12 MHz). A seed 1 did not converge:
router1 still had 21,970 arcs to route after 5,195 s and had hovered near
22,000 for the last 1,000 s, so it was stopped.

| Attempt on A seed 1 | Outcome |
| --- | --- |
| router1 (the default) | stopped at 5,195 s, 21,970 arcs left |
| `--router router2` | overused wires rose from 645 to 808 between iterations 42 and 48, stopped |
| `--placer-heap-beta 0.6` | the same arc counts as the default at iteration 62,000 (87,153 left), so the option changed nothing in this build; stopped |
| `--placer static` | routed in 512 s, `dp_clk` 120.64 MHz (−0.151 ns) and `rx0_sclk` 113.37 MHz (−0.683 ns), every other clock met |
| static, register bus and both receive links in regions | placement estimate `dp_clk` 84.54 MHz, stopped |
| static seed 2, receive links in regions | placement estimate `dp_clk` 86.81 MHz and `sdram_clk` 147.04 MHz, stopped |

router2's congestion map put the overuse at x = 68 to 95, y = 10 to 40, where
the heap placer had stacked 3,957 of the 8,352 cells of branch 1's canceller
and 2,301 cells of the register bus (the host SPI slave's read multiplexer and
the register file). The static placer routes A but spreads link 0's receive
logic from x = 43 to 83, and its worst `rx0_sclk` path has 7.17 ns of routing
in 8.82 ns. A region for the whole register bus also took its `dp_clk` half
(the set and status transfers) away from the datapath. None of these became
a flow change, and the heap placer stays the default.

## Final netlists

The fixed sources give A `997ad4966ca2` and B `545c3d164888` (commit
`6adb1bf`, RTL unchanged since for `ADAPT=0`). With the floorplan of
`09_pin_logic_region.md`, three of the four A seeds and all four B seeds met every
clock:

| Run | `dp_clk` | `sdram_clk` | Other clocks | Run time | Result |
| --- | --- | --- | --- | --- | --- |
| A seed 1 | 135.24 | 167.08 | `rx0_sclk` 142.51, `rx1_sclk` 160.05, `ctrl_clk` 81.12, `osc_clk` 76.05 | 1982 s | met, crossing check fails |
| A seed 2 | | | | | stopped while routing, 79,347 arcs left after 2,132 s |
| A seed 3 | 136.20 | 166.92 | `rx0_sclk` 148.06, `rx1_sclk` 143.18, `ctrl_clk` 78.37, `osc_clk` 84.72 | 2086 s | met |
| A seed 4 | 128.88 | 163.67 | `rx0_sclk` 148.30, `rx1_sclk` 145.67, `ctrl_clk` 78.44, `osc_clk` 82.05 | 3202 s | met |
| B seed 1 | 139.31 | 162.26 | `rx0_sclk` 141.96, `rx1_sclk` 162.23, `ctrl_clk` 71.14, `osc_clk` 84.71 | 862 s | met |
| B seed 2 | 134.50 | 180.44 | `rx0_sclk` 144.47, `rx1_sclk` 151.45, `ctrl_clk` 68.48, `osc_clk` 85.54 | 655 s | met |
| B seed 3 | 137.31 | 178.51 | `rx0_sclk` 158.00, `rx1_sclk` 164.28, `ctrl_clk` 76.01, `osc_clk` 83.35 | 1731 s | met |
| B seed 4 | 141.70 | 175.35 | `rx0_sclk` 143.31, `rx1_sclk` 145.29, `ctrl_clk` 77.26, `osc_clk` 86.20 | 2156 s | met |

Frequencies are in MHz. The machine ran eight place-and-route jobs and a CI
run side by side, so the run times are long.

The crossing check failed on A seed 1 in the divider phase sample's row,
because the placer had put the sampler's first stage at X121/Y9, beside PLL
URC, where the CLKOS2 route took 1.05 ns:

```
crossings: divider phase sample, CLKOS2 route 1.05 ns to clocks.phase_check.sampler.meta, dp_clk route 0.83 ns from CLKOP over 17 pips and 3 fixed connections
crossings: error, clocks.pll_urc (clocks.phase_ref) -> clocks.phase_check.sampler.meta (dp_clk), 1 pairs: skew -0.21 to +1.79 ns is outside -1.73 to +1.73 ns
```

B seed 1 (X121/Y27, 1.81 ns) and A seeds 3 and 4 (1.98 and 1.96 ns) passed.
`flow/floorplan.py` now keeps that flip-flop 16 to 30 rows below the PLL
(x = 114 to 124, y = 20 to 34). A first region of 3 by 3 tiles around X121/Y27
left the heap placer without a legal site on seven of eight runs
(`Unable to find legal placement for cell 'clocks.phase_check.sampler.meta_TRELLIS_FF_Q'`),
so the region was widened.

## With the phase sampler region

`flow/floorplan.py` of commit `5f0d789`, the same netlists. Every run met
every clock with no hold violation:

| Run | `dp_clk` | `sdram_clk` | Other clocks | Run time | CLKOS2 route | Crossing check |
| --- | --- | --- | --- | --- | --- | --- |
| A seed 1 | 134.12 | 170.39 | `rx0_sclk` 136.28, `rx1_sclk` 142.39, `ctrl_clk` 77.99, `osc_clk` 82.43 | 3146 s | 1.78 ns | fails, one reset release |
| A seed 2 | 131.87 | 171.88 | `rx0_sclk` 141.30, `rx1_sclk` 155.57, `ctrl_clk` 79.43, `osc_clk` 79.79 | 2255 s | 2.16 ns | pass |
| A seed 3 | 132.64 | 164.50 | `rx0_sclk` 137.10, `rx1_sclk` 148.21, `ctrl_clk` 75.19, `osc_clk` 79.45 | 2485 s | 1.78 ns | fails, two reset releases |
| A seed 4 | 132.77 | 167.53 | `rx0_sclk` 144.97, `rx1_sclk` 136.35, `ctrl_clk` 78.65, `osc_clk` 75.17 | 2088 s | 2.03 ns | pass |
| B seed 1 | 142.37 | 183.82 | `rx0_sclk` 129.95, `rx1_sclk` 163.16, `ctrl_clk` 71.26, `osc_clk` 84.12 | 1621 s | 1.88 ns | pass |
| B seed 2 | 140.19 | 165.70 | `rx0_sclk` 152.04, `rx1_sclk` 155.69, `ctrl_clk` 76.13, `osc_clk` 85.24 | 1090 s | 1.82 ns | pass |
| B seed 3 | 140.37 | 163.83 | `rx0_sclk` 149.23, `rx1_sclk` 144.03, `ctrl_clk` 72.94, `osc_clk` 82.40 | 1226 s | 1.77 ns | pass |
| B seed 4 | 137.97 | 179.79 | `rx0_sclk` 129.85, `rx1_sclk` 156.32, `ctrl_clk` 81.18, `osc_clk` 82.84 | 1090 s | 1.55 ns | pass |

The phase sample now passes on every run. `make crossing-check-faults` on B
seed 1 catches all seven planted faults. A seeds 1 and 3 fail on the release
of the SDRAM side's reset synchronizers, which the placer put at x = 39, just
left of the core region, while `dp_rst` and `ctrl_rst` sit at X112/Y39 and
X120/Y24:

```
crossings: error, dp_rst (dp_clk) -> capture.capture_rd_rst (sdram_clock), 1 pairs: takes 6.43 ns against a bound of 6.21 ns
crossings: error, ctrl_rst (ctrl_clk) -> capture.xfer_sdram_reset.chain[*] (sdram_clock), 2 pairs: takes 6.57 ns against a bound of 6.21 ns
crossings: error, ctrl_rst (ctrl_clk) -> capture.xfer_sdram_rst (sdram_clock), 1 pairs: takes 6.84 ns against a bound of 6.21 ns
```

The same paths took 5.07 and 5.48 ns in A seed 1 of the first round, so
their length depends on the seed.

## Reset synchronizers near the reset registers (not adopted)

A third round added a region to the same floorplan for the SDRAM side's reset
synchronizers of the capture FIFO and the register transfer
(`capture.capture_rd_reset` and `capture.xfer_sdram_reset`, 5 cells), at
x = 84 to 94, y = 14 to 26, the end of the core region nearest `dp_rst` and
`ctrl_rst`:

```python
ctx.createRectangularRegion("sdram_resets", 84, 14, 94, 26)
for name, cell in ctx.cells:
    if name.startswith(("capture.capture_rd_reset.", "capture.xfer_sdram_reset.")) and cell.type in logic:
        ctx.constrainCellToRegion(name, "sdram_resets")
```

| Run | `dp_clk` | `sdram_clk` | Run time | Reset release ctrl, dp to `sdram_clk` | Crossing check |
| --- | --- | --- | --- | --- | --- |
| A seed 1 | | | | | stopped while routing, 6,160 arcs left after 4,291 s |
| A seed 2 | 137.44 | 157.43 | 1222 s | 4.16, 3.65 ns | pass |
| A seed 3 | 134.64 | 159.46 | 1359 s | 3.37, 4.63 ns | pass |
| A seed 4 | | | | | stopped while routing, 26,806 arcs left after 4,233 s |
| B seed 1 | 139.49 | 177.87 | 588 s | 3.76, 4.56 ns | pass |
| B seed 2 | 130.87 | 170.82 | 659 s | | pass |
| B seed 3 | 136.52 | 178.03 | 528 s | | pass |
| B seed 4 | 136.33 | 167.53 | 948 s | | pass |

Every finished run met every clock with no hold violation. The region fixes
the reset releases on every run that finished, but the committed seed of A
did not route in the time there was, so this floorplan stays out of the tree
and the signed-off runs are those of the previous section.

## Outcome

On the floorplan in the tree, both variants meet every clock on all four
seeds, and B passes the crossing check on all four. A passes it on seeds 2
and 4 only, so its committed seed is not signed off. The next run should
take the region above with more time for A seeds 1 and 4. Not run: the
complete image (estimators and tap controllers) of either variant, and
`make crossing-check-faults` on A.
