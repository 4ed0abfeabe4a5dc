# Snapshot tags and trigger command, ADAPT=0 netlists unchanged

The change that gives the tap controllers `snap_first` and a fixed trigger command slot touches
only logic that `ADAPT=0` leaves out, apart from the top level's wiring. The place-and-route runs
of record 13 stand if the `ADAPT=0` netlists stay the same, so A and B were synthesized again
with `BUILD=... ADAPT=0 flow/synth.sh A|B` and the netlists compared by `sha256sum`.

| Sources | A | B | Verdict |
| --- | --- | --- | --- |
| `f32e27c`, before the change | `330a06d46905` | `fd454971a4c3` | the netlists of record 13 |
| first form: `snap_first` declared among the top level's signals, tied off and listed as unused | `d187d3eafeba` | `be9ed97db0fe` | changed, 37,799 against 37,892 cells in A |
| declaration kept, tie-off and unused entry removed | `866f6b978e99` | not run | changed, 37,878 cells |
| no declaration, lines added above the end | `c1cc988b7663` | not run | same cells and connections, only source line attributes differ |
| `8da6d00`: `snap_first` in an `ADAPT`-only block at the end of `txlc_top`, referred to by name, no line added above it | `330a06d46905` | `fd454971a4c3` | unchanged |

The cell comparison strips the `src` attributes with Yosys (`attrmap -remove src; opt_clean
-purge`) and matches every cell by type, parameters and the names of its nets. A declaration
among the top level's signals changes ABC's mapping even where nothing uses it, and every line
added above the end of `txlc_top.sv` moves the source attributes. With the netlists byte for byte
those of record 13, its place-and-route, crossing-check and bitstream figures hold for `8da6d00`
without a new run. Only `ADAPT=0` was compared; the complete B, which no signed-off run uses,
changes.
