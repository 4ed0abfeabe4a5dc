# Clock crossings of the routed designs

`make crossing-check` was run on the routed designs of netlist B
`0dae08d02c27` (the top level with the capture path and the restore domain),
seeds 2 and 3, placed and routed by `flow/pnr.sh B <seed> heap` with
nextpnr-ecp5 0.11.1. Both pass. Every register-to-register path between
unrelated clocks lands on a listed synchronizer, reset synchronizer or
handshake data register, and the worst path of every group is inside its
bound from the Clock and reset plan (section Crossing check).

```
make crossing-check CROSSINGS_FLOW=<flow folder> CROSSINGS_SEED=2 CROSSINGS_VARIANTS=B
crossings: 1475 register inputs see another clock, 3070 arcs in their cones
crossings: asking nextpnr for 3070 routed arc delays
crossings: 2832 register pairs cross between clocks
crossings: 20 clock pairs compared with the cross-domain paths in the nextpnr log
crossings: PASS, 2832 crossing register pairs in 50 groups, every one listed and bounded
```

Seed 1 of both variants and every seed of A were stopped before routing ended
(nextpnr exit 143 after 2445 s), so no routed design of netlist A
`422ce76d0752` and none of seed 1 exists. A run of A seed 1 on this netlist
was started again for this check and stopped after 33 minutes with 71,918 of
104,043 arcs still to route after 131,000 router iterations.
The check was run on the older routed design of A (netlist `02f205ae9d59`,
seed 1, without the capture path and the restore domain) instead. It passes
with 2283 register pairs in 15 groups. Variant A on the current netlist is
therefore not checked.

## Results

The groups closest to their bound are the resets. Each pair reset ORs the
resets of two domains into the asynchronous set of both synchronizers, and
the OR and its route from the far domain make the longest crossing paths.

| Group | From | To | B seed 2 | B seed 3 | Bound |
|---|---|---|---|---|---|
| reset synchronizers | `ctrl_clk` | `sdram_clk` | 5.23 ns | 4.64 ns | 6.21 ns |
| reset synchronizers | `dp_clk` | `sdram_clk` | 3.18 ns | 4.45 ns | 6.21 ns |
| reset synchronizers | `sdram_clk` | `dp_clk` | 5.93 ns | 3.50 ns | 7.84 ns |
| reset synchronizers | `ctrl_clk` | `dp_clk` | 5.34 ns | 4.25 ns | 7.84 ns |
| SDRAM pin clock | `sdram_clk` | `sdram_clk_shift` | 1.32 ns | 2.41 ns | 4.58 ns |
| handshake request, acknowledge | `ctrl_clk` | `dp_clk` | 1.39 ns | 2.38 ns | 7.84 ns |
| capture FIFO pointers | `dp_clk` | `sdram_clk` | 1.38 ns | 1.41 ns | 6.21 ns |
| readback FIFO pointers | `sdram_clk` | `ctrl_clk` | 1.19 ns | 1.31 ns | 6.21 ns |
| capture commands (data) | `ctrl_clk` | `sdram_clk` | 7.13 ns | 6.95 ns | 12.72 ns |
| register bus status (data) | `dp_clk` | `ctrl_clk` | 9.26 ns | 9.52 ns | 64.80 ns |

For each pair of clocks, the check's worst path plus the 0.30 ns setup figure
is at or above the cross-domain path that nextpnr prints in the same log. On
seed 2, for example, nextpnr gives 5.99 ns from `sdram_clk` to `dp_clk` and the
check 5.93 ns plus setup, and nextpnr gives 5.81 ns from `ctrl_clk` to
`sdram_clk` where the check's 0.40 ns per slice gives 7.13 ns.

Five rows of the list find no path in B. The PLL locks reach the register
bus from the PLLs, not from a register. The restore running, tap busy and
restore data rows to and from `dp_clk` have no reader, because the tap
controller that uses them is not built. 21 register pairs land on first
stages whose second stage synthesis removed because nothing reads it. They
are in the `dp_clk` side of the restore handshakes and in the four clock
monitors other than that of `dp_clk`, whose `running` is not read. They are
listed as unloaded first stages and still bounded.

## Planted faults

`make crossing-check-faults CROSSINGS_FLOW=<flow folder> CROSSINGS_SEED=2
CROSSINGS_VARIANTS=B` writes faulty copies of B seed 2 and passes only if the
check fails on each.

| Fault | Check output |
|---|---|
| first stage of the `cfg_xfer` request synchronizer made a plain register | `handshake control bit lands on a register that is no synchronizer` |
| second stage fed from `a_request` directly | `arc to pin M is not routed`, `lands on pin M of a synchronizer stage that is not the first` |
| `dp_clk` raised to 1 GHz in the log | `takes 0.77 ns against a bound of 0.70 ns` and others |
| clock frequencies removed from the log | `pnr.log has no clock frequencies` |
| routed design deleted | `cannot read routed design` |

## Not checked

- Variant A on the current netlist, as above.
- The cell delays are fixed figures, not nextpnr's own cell arcs, which its
  Python interface does not give. Only the wire delays come from nextpnr.
- A data register is accepted by the unit that its source file belongs to.
  The check does not prove that the protocol holds the data from request to
  acknowledge, which the unit testbenches cover.
- Paths from input pins (`sysref`, host SPI, `rst_n`) and the elastic buffer
  EBRs, which join the receive and datapath clocks inside the block RAM, have
  no register-to-register path and are outside the check.
