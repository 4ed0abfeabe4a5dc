# Pin module logic in the SDRAM core region

With the SDRAM core region of the previous record, B seed 2 missed
`sdram_clk` by 25 ps on a command-choice path that left the region for the
pin module's logic at x = 28 and came back. `flow/floorplan.py` now also puts
the logic cells of `capture.pins` (LUTs, flip-flops and carry cells left in
the fabric) into the region, while its I/O cells and the registers packed
into them stay next to their pads. The region then holds 2,995 cells in A and
2,888 in B.

The runs used the same netlists as the previous record (A `f921c78fdb76`,
B `411431f61257`, synthesized again from commit `ebd4e59` with identical
hashes) and `flow/pnr.sh <variant> <seed> heap`, every clock constrained, no
allow-fail option. The machine ran eight other jobs at the same time, so the
run times are long.

| Run | `dp_clk` (MHz) | `sdram_clk` (MHz) | Other clocks | Run time | Result |
| --- | --- | --- | --- | --- | --- |
| B seed 2, before | 135.61 | 153.02 | | 1533 s | `sdram_clk` misses by 0.025 ns |
| B seed 2 | 137.27 | 163.00 | `rx0_sclk` 157.16, `rx1_sclk` 150.24, `ctrl_clk` 78.83, `osc_clk` 85.06 | 3656 s | met |
| B seed 4 | 142.88 | 184.50 | `rx0_sclk` 155.16, `rx1_sclk` 147.51, `ctrl_clk` 79.26, `osc_clk` 84.99 | 2977 s | met |

No run reports a hold violation. The worst `sdram_clk` path of B seed 2 now
stays inside the region, from the job choice to the chain flag and the write
enable at x = 49 to 51:

```
Info:   clk-to-q  0.40  0.40 Source capture.controller.job_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.01 Source capture.controller.write_word_LUT4_Z.F
Info:    routing  0.59  4.60 Net capture.next_dq_enable (49,6) -> (51,5)
Info: 1.84 ns logic, 4.30 ns routing
```

With the previous record's seeds 1 and 3, all four seeds of B now meet every
clock on this netlist (seeds 1 and 3 ran with the region before this change).

## Not finished

A seeds 2 and 4 with this region were stopped after about 6,600 s of
routing to free the machine. The router was still converging slowly (seed 2
had 6,173 arcs left after 330,000 iterations, down from 104,133), as on the
previous region, where they also did not finish. The complete image
(estimators and tap controllers in the top level) replaces these netlists, and
its runs use this region.
