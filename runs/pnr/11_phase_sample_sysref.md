# Divider phase sample in the crossing check, and the SYSREF pin budget

The routed designs are those of `flow/pnr.sh <variant> 1 heap` on the
netlists of `make synth ADAPT=0` (A `93b5d1326e74`, B `539d357c2140`),
nextpnr-ecp5 0.11.1. B met every clock (`dp_clk` 129.30 MHz, no hold
violation). A was stopped after 5,195 s (nextpnr exit 143) with 21,970 arcs
still to route, so there is no routed A and `make crossing-check` fails on it
with `cannot read routed design`.

## Divider phase sample

The crossing check treated every EHXPLLL output as a clock that launches
nothing, so the path from CLKOS2 of PLL URC to the first stage of the divider
phase check's synchronizer carried no foreign clock and was dropped. The only
row that named the sampler was declared from `dp_clk` to `osc_clk`, and no
run gave the routed delay of the path.

The check now finds every PLL output that reaches a pin other than a clock
pin. Each must land on the first stage of a listed sampler, and the row of
the divider phase sample fails when no CLKOS2 path reaches its sampler. The
row compares the routed delay of CLKOS2 to the sampler's data pin with the
pips bound from CLKOP through ECLKSYNCB, the edge clock buffer, CLKDIVF and
DCCA to the sampler's clock pin. nextpnr returns 0 for every global net, so
the check walks the global route itself and follows the fixed connections
(quadrant to spine, spine to branch, branch to tile) that nextpnr binds
without a pip. ECLKSYNCB, CLKDIVF, DCCA and those fixed connections have no
delay in nextpnr. Their sum is assumed to be 0 to 2.00 ns, a figure without a
datasheet behind it. The margin comes from the PLL's dividers and phases in
the routed design, read with CPHASE counted from zero and from DIV - 1.

```
make crossing-check CROSSINGS_FLOW=/var/cache/sunfish-txlc/base/flow CROSSINGS_VARIANTS=B
crossings: 1 PLL outputs sampled as data, 5 clock arcs to follow
crossings: divider phase sample, CLKOS2 route 1.82 ns to clocks.phase_check.sampler.meta, dp_clk route 0.83 ns from CLKOP over 17 pips and 3 fixed connections
crossings:     $gbuf$dp_clk.CLKO -> clocks.phase_check.sampler.meta_TRELLIS_FF_Q.CLK 0.334 ns over 7 pips and 3 fixed connections
crossings:     clocks.tx_divider.CDIVX -> $gbuf$dp_clk.CLKI 0.150 ns over 3 pips and 0 fixed connections
crossings:     tx_eclk$eclk2_0$buffer.ECLKO -> clocks.tx_divider.CLKI 0.100 ns over 2 pips and 0 fixed connections
crossings:     clocks.tx_eclk_sync.ECLKO -> tx_eclk$eclk2_0$buffer.ECLKI 0.100 ns over 2 pips and 0 fixed connections
crossings:     clocks.pll_urc.CLKOP -> clocks.tx_eclk_sync.ECLKI 0.150 ns over 3 pips and 0 fixed connections
crossings: divider phase sample, DCCA, CLKDIVF, TRELLIS_ECLKBUF, ECLKSYNCB and the fixed connections assumed 0.00 to 2.00 ns, skew -0.99 to +1.01 ns, margin 2.03 ns (1.00 VCO periods of 2.035 ns), bound -1.73 to +1.73 ns, 2.72 ns left for the cells
divider phase sample             sample   clocks.phase_ref dp_clk                1   1.01 ns   1.73 ns  clock - data within edge distance
crossings: PASS, 2898 crossing register pairs in 51 groups, every one listed and bounded
```

| Variant | CLKOS2 route | `dp_clk` route (pips) | Skew with the cells at 0 to 2.00 ns | Bound | Left for the cells |
| --- | --- | --- | --- | --- | --- |
| A | no routed design | | | | |
| B | 1.82 ns | 0.83 ns | -0.99 to +1.01 ns | -1.73 to +1.73 ns | 2.72 ns |

Two new planted faults go into `make crossing-check-faults`. The check before
this change passes both copies, the check after it fails both.

| Fault in a copy of B | Check before | Check after |
| --- | --- | --- |
| CLKOS2_CPHASE of PLL URC set to that of CLKOP | PASS, 50 groups | `skew -0.99 to +1.01 ns is outside +0.30 to -0.30 ns` |
| data input of the phase sampler detached | PASS, 50 groups | `no PLL CLKOS2 output reaches the sampler of this row` |

The four earlier faults and the deleted design are still caught
(`crossing-check-faults: PASS` on B). Removing the sampler from the edge
sequencer row left that row with its one `done_sync` path.

## SYSREF pin budget

The routes of the budget were read from B with the crossing check's own
route functions (`clock_route` and `arc_delays` with the global walk), by
this script run from the top of the tree as
`python3 sysref_routes.py <routed.json> <work folder>`:

```python
# Routed figures of the SYSREF pin budget, read with the crossing check's own functions
import os
import sys
sys.path.insert(0, "tools")
import crossings

routed, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)
design = crossings.Design(routed)
cells = design.cells
io = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_IO"}
sysref_io = [n for n in io if n.startswith("sysref$")][0]
ref_io = [n for n in io if n.startswith("ref_clk$")][0]
iologic = [n for n, c in cells.items() if c["type"] in ("IOLOGIC", "SIOLOGIC") and n.startswith("sysref$")][0]
pll = [n for n, c in cells.items() if c["type"] == "EHXPLLL" and c["connections"].get("CLKOS2")][0]

source, clock_arcs, clock_cells = crossings.clock_route(design, iologic)
ref_arc = (design.driver[design.bit(pll, "CLKI")], (pll, "CLKI"))
feedback_arc = (design.driver[design.bit(pll, "CLKFB")], (pll, "CLKFB"))
data_arc = (design.driver[design.bit(iologic, "PADDI")], (iologic, "PADDI"))
print("sites: sysref %s, ref_clk %s, IOLOGIC %s, PLL %s" % (
    cells[sysref_io]["attributes"].get("NEXTPNR_BEL"), cells[ref_io]["attributes"].get("NEXTPNR_BEL"),
    cells[iologic]["attributes"].get("NEXTPNR_BEL"), cells[pll]["attributes"].get("NEXTPNR_BEL")))
walked = set(clock_arcs) | {ref_arc, feedback_arc, data_arc}
delays, unrouted, pips = crossings.arc_delays(routed, set(), "nextpnr-ecp5", work, walked)
for name, arc in [("ref_clk pad to PLL CLKI", ref_arc), ("PLL CLKOP to CLKFB", feedback_arc),
                  ("sysref pad to IOLOGIC", data_arc)] + [("dp_clk clock route", a) for a in reversed(clock_arcs)]:
    print("%-24s %s.%s -> %s.%s %.3f ns, %d pips, %d fixed connections%s" % (
        name, arc[0][0], arc[0][1], arc[1][0], arc[1][1], delays[arc], pips[arc][0], pips[arc][1],
        ", NOT ROUTED" if arc in unrouted else ""))
print("clock cells without a delay: %s" % ", ".join(clock_cells))
```


```
ref_clk pad to PLL CLKI  ref_clk$tr_io.O -> clocks.pll_urc.CLKI 0.250 ns, 5 pips, 0 fixed connections
PLL CLKOP to CLKFB       clocks.pll_urc.CLKOP -> clocks.pll_urc.CLKFB 0.696 ns, 7 pips, 0 fixed connections
sysref pad to IOLOGIC    sysref$tr_io.O -> sysref$tr_io$IOL.PADDI 0.050 ns, 1 pips, 0 fixed connections
dp_clk clock route       clocks.pll_urc.CLKOP -> clocks.tx_eclk_sync.ECLKI 0.150 ns, 3 pips, 0 fixed connections
dp_clk clock route       clocks.tx_eclk_sync.ECLKO -> tx_eclk$eclk2_0$buffer.ECLKI 0.100 ns, 2 pips, 0 fixed connections
dp_clk clock route       tx_eclk$eclk2_0$buffer.ECLKO -> clocks.tx_divider.CLKI 0.100 ns, 2 pips, 0 fixed connections
dp_clk clock route       clocks.tx_divider.CDIVX -> $gbuf$dp_clk.CLKI 0.150 ns, 3 pips, 0 fixed connections
dp_clk clock route       $gbuf$dp_clk.CLKO -> sysref$tr_io$IOL.CLK 0.300 ns, 6 pips, 3 fixed connections
```

With the pad and register figures of the grade 8 timing data, the
`dp_clk` edge at the `ref_clk` edge must reach the register between -1.76
and +1.62 ns, and the routed parts put it at +1.18 to +1.23 ns before
ECLKSYNCB, CLKDIVF, DCCA, the fixed connections and the PLL's static phase
offset. Those may add at most 0.39 ns. No figure for them exists in nextpnr
or in the Project Trellis timing data, so the budget is open (Clock and
reset plan, SYSREF budget). No RTL or constraint was changed for it.

## Not checked

- A, because its routing was stopped before it ended. Both the phase
  sample row and the SYSREF routes are figures of B only.
- The 0 to 2.00 ns for the clock cells and fixed connections is an
  assumption. A figure near the 2.72 ns that B leaves would break the
  margin of the phase check.
- nextpnr rates every global pip at 0.05 ns, so the global part of the
  `dp_clk` route counts pips rather than measuring them.
- The skew between the outputs of PLL URC and its static phase offset are
  taken as zero.
