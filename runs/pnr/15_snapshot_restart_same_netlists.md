# Snapshot restart rule and same-slot trigger, ADAPT=0 netlists unchanged

The changes after `8da6d00` touch the leakage estimator (the `snap_start` restart rule and its
timing), the tap sequencer (a step waits for a `det_valid` of its own cycle), the models and the
testbenches. `ADAPT=0` leaves the estimators and tap controllers out, and `txlc_top.sv` is not
changed, so the place-and-route runs of record 13 stand if the `ADAPT=0` netlists stay the same. A
and B were synthesized again with `BUILD=... ADAPT=0 flow/synth.sh A|B` and the netlists compared by
`sha256sum`.

| Sources | A | B | Verdict |
| --- | --- | --- | --- |
| `8da6d00`, record 14 | `330a06d46905` | `fd454971a4c3` | the netlists of record 13 |
| `3658b7b` | `330a06d46905` | `fd454971a4c3` | unchanged |
| `7aea146`, the dividers' sign registers added | `330a06d46905` | `fd454971a4c3` | unchanged |

With the netlists byte for byte those of record 13, its place-and-route, crossing-check and
bitstream figures hold for these sources without a new run. The complete B, which no signed-off
run uses, changes, and its estimator was timed out of context only (`runs/ooc/estimator`). In the
new estimator the `snap_start` port reaches the enables of about 480 snapshot output registers
through one LUT, so that a request in the cycle before `snap_done` still cancels the result. An
out-of-context run does not time paths from ports, so that path is not timed until the complete
image is placed and routed.
