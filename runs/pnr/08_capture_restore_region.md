# Capture path and restore domain in the image, SDRAM core region

Both variants now hold the capture path with its SDRAM controller and the
restore domain. They were synthesized from commit `2ff27d4` (netlists A
`f921c78fdb76`, B `411431f61257`, unchanged in RTL through `7c8e00a`) and
placed and routed with `flow/pnr.sh <variant> <seed> heap`, nextpnr-ecp5
0.11.1, every clock constrained (`flow/clocks.py`), no allow-fail option.
Synthesis (`flow/synth.sh`) gives:

| Variant | LUT4 | TRELLIS_FF | DP16KD + PDPW16KD | MULT18X18D |
| --- | --- | --- | --- | --- |
| A | 16,724 | 17,377 | 6 + 2 | 60 |
| B | 15,430 | 15,572 | 6 + 2 | 60 |

After packing A uses 24,489 of 83,640 LUT sites (29 %), 17,375 flip-flops,
8 of 208 EBRs, 60 of 156 multipliers, 102 I/O and 4 of 4 PLLs, and B 22,101
LUT sites, 15,570 flip-flops, 8 EBRs and 60 multipliers.

## Without a region

The first round placed the netlists without any region, on seeds 1 to 4
side by side. `sdram_clk` missed on every B seed that finished, and only A
seed 2 routed within the time given (3136 s, every clock met). The other A
seeds were still routing after more than 50 minutes and were stopped.

| Run | `dp_clk` (MHz) | `sdram_clk` (MHz) | Result |
| --- | --- | --- | --- |
| A seed 2 | 138.68 | 166.06 | met |
| B seed 1 | 134.70 | 142.59 | miss |
| B seed 2 | 119.98 | 137.72 | miss |
| B seed 4 | 135.01 | 143.12 | miss |

The SDRAM pads span the whole top edge (banks 0 and 1), and the placer
spread the controller after them. The worst `sdram_clk` path of B seed 1 runs
from the capture FIFO's read side at x = 94 through SELECT at x = 66 and 55
to a readiness flag at x = 28, with 5.54 ns of its 7.01 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source capture.capture_buffer.slot_data[2]_TRELLIS_FF_Q_32.Q
Info:    routing  1.72  3.49 Net capture.capture_buffer.taken_now_TRELLIS_FF_CE_1_Q[3] (94,2) -> (66,4)
Info:    routing  1.03  4.70 Net capture.controller.page_ready_next_LUT4_Z_B[3] (66,4) -> (55,5)
Info:    routing  1.49  6.37 Net capture.controller.job_next_LUT4_Z_C_LUT4_D_Z_LUT4_C_Z[2] (55,5) -> (28,6)
Info: 1.48 ns logic, 5.54 ns routing
```

B seed 2 also missed `dp_clk` on the elastic buffer's margin arithmetic of
group 2, a status path whose carry chain was spread from x = 30 to 54.

## SDRAM core region

`flow/floorplan.py` (run by nextpnr before placement) now keeps the
controller, the capture FIFO's read side and the readback FIFO in one block
of x = 40 to 90, y = 0 to 26 under the middle of the top edge, and leaves the
pin registers free to sit next to their pads. The second round used the same
netlists.

| Run | `dp_clk` (MHz) | `sdram_clk` (MHz) | Other clocks | Run time | Result |
| --- | --- | --- | --- | --- | --- |
| A seed 1 | 143.88 | 169.46 | `rx0_sclk` 157.65, `rx1_sclk` 156.57, `ctrl_clk` 73.68, `osc_clk` 85.01 | 1297 s | met |
| B seed 1 | 129.63 | 166.20 | `rx0_sclk` 155.18, `rx1_sclk` 145.35, `ctrl_clk` 84.17, `osc_clk` 87.02 | 2037 s | met |
| A seed 3 | 141.02 | 183.35 | `rx0_sclk` 158.45, `rx1_sclk` 144.51, `ctrl_clk` 82.47, `osc_clk` 81.86 | 2557 s | met |
| B seed 2 | 135.61 | 153.02 | `rx0_sclk` 146.61, `rx1_sclk` 162.07, `ctrl_clk` 84.82, `osc_clk` 83.89 | 1533 s | `sdram_clk` misses by 0.025 ns |
| B seed 3 | 140.51 | 164.18 | `rx0_sclk` 160.46, `rx1_sclk` 157.04, `ctrl_clk` 82.81, `osc_clk` 87.23 | 2468 s | met |
| A seeds 2 and 4, B seed 4 | | | | over 2900 s | still routing when this record was written |

No run reports a hold violation (`flow/report.py` quotes each clock's routed
path header from the same analysis as the hold check).

The committed seed 1 and seed 3 meet every clock in both variants, and A
seed 1 routes in a third of the time it took without the region. B seed 2
misses `sdram_clk` by 25 ps. Its worst path leaves the region: part of the command choice sits in
the pin module (`capture.pins.next_command`), whose cells are not in the
region, and was placed at x = 28, with 0.98 ns routes out and back:

```
Info:      logic  0.18  3.33 Source capture.controller.command_bank_TRELLIS_FF_DI_Q_LUT4_Z_1.F
Info:    routing  0.98  4.31 Net capture.controller.command_bank_TRELLIS_FF_DI_Q[3] (46,5) -> (39,6)
Info:      logic  0.18  4.49 Source capture.pins.next_command_LUT4_Z_1_B_LUT4_D_Z_LUT4_Z.F
Info:    routing  0.98  5.47 Net capture.pins.next_command_LUT4_Z_1_B_LUT4_D_Z[2] (39,6) -> (28,6)
```

The next fix puts the pin module's logic cells, but not its I/O cells, into
the region as well. The release needs the committed seed and at least one
other to meet every clock in each variant, which A (seeds 1 and 3) and B
(seeds 1 and 3) now show on this netlist, with all four seeds reported once
the remaining runs end.

## Crossings

`make crossing-check` passes on the routed designs of A seed 2 and B seed 1
of the first round (4401 and 2684 crossing register pairs in 50 groups). The
readback FIFO's words now sit in distributed RAM under a new instance name,
which the check's list was given.

## Not checked

The fixed shell regions and boundary registers of the requirements are not
built. The SDRAM core region is the first region, and it does not fix the
link shells. The edge clocks (`tx_eclk`, `rx0_eclk`, `rx1_eclk`) have no
interior register paths and do not appear in the tables.
