# Complete image of B: placement fails in the SDRAM core region

B is the variant that fits the device with every unit in it: the netlist of
commit `fea302b` (`make synth VARIANT=B`, netlist `91dc48a47d4c`) packs to
68,426 of 83,640 LUTs (81 %), 56,152 flip-flops (67 %), 52 EBRs and 130
multipliers. It was placed with `flow/pnr.sh B 1 heap`, every clock
constrained, no allow-fail option.

| Run | Region | Result |
| --- | --- | --- |
| B seed 1, heap | SDRAM core region x = 40 to 90, y = 0 to 26 (3,118 cells) | placement fails after 758 s |
| B seed 1, heap | the region enlarged to x = 34 to 96, y = 0 to 32 (trial, not committed) | placement fails after 194 s |

Both runs stop in the legalizer on a flip-flop of the readback FIFO's output,
which the region holds:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'capture.readback_buffer.ram_out_TRELLIS_FF_Q_26' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The region only fences its own cells in, so the analytic placer can also
fill its slices with the unconstrained logic of the estimators and the tap
controller. The likely cause is that at 81 % of the device no slice in the
region is left whose clock, clock-enable and set/reset signals suit those
flip-flops; enlarging the region did not help, which points at the control
sets rather than the area. This was not confirmed from the placer's state. Two further runs take the static placer with the committed region
(`flow/pnr.sh B 1 static`) and the heap placer without any region (seed 2, a
trial floorplan that was not committed). Both placed the design (the static
placer's SA placement took 780 s, the heap placer 1,042 s) and were still
routing 303,661 arcs when this record was written. The static placer's
estimate after placement already misses four clocks, so the complete B will
not meet timing without pipelining the new units:

```
Info: Max frequency for clock    '$glbnet$rx1_sclk': 73.99 MHz (FAIL at 122.88 MHz)
Info: Max frequency for clock    '$glbnet$rx0_sclk': 112.25 MHz (FAIL at 122.88 MHz)
Info: Max frequency for clock '$glbnet$sdram_clock': 152.18 MHz (FAIL at 153.61 MHz)
Info: Max frequency for clock      '$glbnet$dp_clk': 47.88 MHz (FAIL at 122.88 MHz)
```

Both were stopped at the end of the working period with about 283,000 arcs
still to route after 70,000 router iterations (1,656 s and 907 s of routing),
so the router was far from converging.

The `dp_clk` figure is of the order of the tap controller's own 75 to 80 MHz
out of context, and the link clocks lose their margin as the die fills.

## Not checked

No routed figure exists for the complete image of either variant. A does not
fit the device (131 % of the LUTs, `runs/units.md`), so it was not placed.
