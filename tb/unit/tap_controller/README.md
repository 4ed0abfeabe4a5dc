# Tap controller unit testbench

The testbench replays the closed-loop model into `tap_controller` at its ports.
The model's loop runs a case, and every call that it makes into the branch's
`TapController` is written to a trace with its slot, together with what the
call returned and the controller's status after it. The Verilator testbench
then plays the estimator, the canceller, the register bus and the restore
domain from that trace, cycle by cycle, and compares every output of the RTL
with the model's action at the same slot. It stops at the first difference and
names the port, the slot, the field and the model call that asked for it.

## Running it

| Target | What runs | Time, 2 jobs from clean / with the builds done |
|--------|-----------|------|
| `make tap-controller-test` | short cases in A and B against the RTL | 2.8 min / 55 s |
| `make tap-controller-test-full` | full-length cases, with branch 1 of A as well | 5 min / 2 min |
| `make tap-controller-test-break` | the planted port faults below against a copy of the RTL | 3.3 min / 15 s |
| `make tap-controller-selfcheck` | the replay into the model itself and into the stand-in, with their planted faults | 3.5 min / 1.5 min |
| `make tap-controller-selfcheck-full` | the same with the full-length cases | 7 min / 5.5 min |
| `make tap-controller-traces` | only the full-length traces and their replay into the model | 1.5 min with 3 jobs |

From clean, `tap-controller-test` spends about two minutes on the model
library and the two Verilator builds, so it misses the two-minute aim for a CI
step. The builds are kept between runs.

Builds, traces and logs are placed in `build/tap_tb`. A trace is kept and
reused while the generator binary is unchanged. `TAP_TB_JOBS` (3) sets the
parallel jobs, `TAP_TB_MODEL` the model sources (`model`) and `TAP_TB_RTL_DIR`
the RTL sources (`rtl/adapt`). To try a changed copy of the RTL, point
`TAP_TB_RTL_DIR` at it and give `BUILD` a folder of its own.

Each target ends with a `PASS` or `FAIL` line and exits non-zero on a failure.
You run one trace by hand with
`build/tap_tb/rtl/B0/Vtap_controller +trace=build/tap_tb/traces/ci/cold_B_b0.trace +verbose`,
which prints every transfer with its slot. A failure prints the next expected
action of every port and the status outputs, and a pass prints the largest
delay of each port behind its call.
A missing RTL file, a build error, a trace that cannot be written or parsed,
and a run that times out all fail. A `tap_controller` without the `snap_first`
output still builds, and every case then fails at its first `snap_start`. The
fault wrapper needs the port and does not build without it.

## Traces

`trace_gen` runs the closed loop (`model/adapt/src/loop.cpp`) with its
observer hook and writes one line per call: reset, settings, detect, act slot,
window step, readback, restore done, step-limit acknowledge, snapshot start
(with the controller's `DET_WINDOW` in force), snapshot result and early load,
plus the canceller's active level and the assertion of `dp_rst`. An early load
is the canceller load that the step acting in a detect slot sent before that
detect raised a trigger (Supervisor rules). `model_replay` feeds
the calls of a trace into a fresh `TapController` in the same order and fails
unless every returned action, every act slot and every status equals the
recorded one. It also checks that a
window's sums at its step are those of its detect, that every detect comes
64 slots after its window, that no wanted snapshot was left unstarted, and that
every snapshot result holds the windows from the first window after its start
slot on. At every detect that raises a trigger, the replay forms the early load
from its controller's state before the detect, the oldest waiting window and the
snapshot results of the same sample, as the loop does (`load_before_detect`).
The trace must then hold exactly that load right after the detect, or no early
load where there is none.

| Case | What happens | Short (ms, A / B) | Full (ms, A / B) | Design review rows |
|------|--------------|-------------------|------------------|--------------------|
| `cold` | cold start: load, measurement with the pre-canceller, ramp, tracking, convergence and the canceller's start from a fresh snapshot (the short case ends in the ramp or tracking); the full case runs both branches of A | 3 | 20 | DR-7, DR-8, R2-5 (codes loaded before any issue) |
| `lostref` | lost reference in tracking (0.3 ms of stale reference), restore wait, re-measure that keeps a new baseline, canceller from a fresh snapshot | 13 / 9 | 20 / 16 | DR-7, R2-2 (kept outcome) |
| `lostref-change` | the same with a leakage step during the loss, so the re-measure starts a new cold start | 13 / 9 | 20 / 16 | R2-2 |
| `divergence` | a leakage step in tracking raises a divergence, restore and a re-measure that starts a new cold start | 13 / 9 | 20 / 16 | R2-2 |
| `digital` | the canceller's coefficients are turned over and scaled by eight while active, which raises a digital divergence, restore and a re-measure that keeps a new baseline | 13 / 9 | 20 / 16 | none |
| `limit` | `STEP_LIMIT` raised to 1024 during the measurement, then lowered to 128 during the ramp while the taps are beyond its reach | 7 / 4 | 12 | DR-3, R3-2 |
| `dpreset` | `DET_WINDOW` 7 written at 1.5 ms, a `dp_rst` of 2 µs at 2.5 ms, a `det_valid` and the host settings in the first cycle after it, and the new window at the cold start that follows | 4 | 8 | DR-4, R2-5 |
| `dither0` | `DITHER` 0, so that in B every pair close acts late | 8 / 5 | 12 | none |
| `window64` | `DET_WINDOW` 6 from the cold start | 2.5 | 8 | none |
| `window1024` | `DET_WINDOW` 10 from the cold start | 4 | 20 | DR-10 (largest window) |
| `lostref-measure` | `DET_WINDOW` 7, a lost reference of 30 µs once the DAC holds the first measurement step, restore, and a new cold start from the restored codes | 1.5 | 16 / 12 | none |
| `lostref-ramp` | `DET_WINDOW` 7, the same loss after two ramp updates, and a new cold start | 3.5 / 2 | 16 / 12 | none |
| `lostref-track` | `DET_WINDOW` 7, the same loss after four tracking updates before convergence, tracking on in bypass, then convergence by the rule and the canceller's start | 5.5 / 3.6 | 12 | none |
| `lostref-measure-64` | `lostref-measure` at `DET_WINDOW` 6, where the restore ends within the loss and the re-measure's snapshot is restarted at every detect until the reference returns | 1 | 16 / 12 | none |
| `lostref-ramp-64` | `lostref-ramp` at `DET_WINDOW` 6, where the restore ends with the loss and no restart comes | 2.5 / 1.6 | 16 / 12 | none |
| `lostref-track-64` | `lostref-track` at `DET_WINDOW` 6, with one restart of the re-measure's snapshot in B and none in A | 4.3 / 3.5 | 12 | none |
| `lostref-close-64` | `DET_WINDOW` 6, a lost reference of 30 µs judged at the act slot of the baseline snapshot's close, whose pre-canceller load goes out before the trigger, then restore and a new cold start | 1 | 16 / 12 | none |
| `hold` | `DET_WINDOW` 6, the controller held in reset for 30 µs once the DAC holds the first measurement step, then a cold start from the load phase | 1.5 | 12 / 8 | none |
| `load` | a load change to half the band in tracking after convergence; the next pair rebases the baseline and narrows the spectrum, and the pair after it captures `h` and steps from the new anchor | 13 / 9 | 20 / 16 | none |

At 64-slot windows the detect slot is the last slot of a window. A snapshot
that the supervisor's `restart_snapshot` restarts during the re-measure at
detect slot `d` therefore starts with the window at `d + 1`, which has already
begun when `snap_start` goes out, and the `-64` cases check that `snap_first`
names it.

The baseline snapshot's close acts at its last window's solve slot, `e + 512`
for a last window that ends at slot `e`. At 64-slot windows that slot is also
the detect slot of the window that ends at `e + 448`. In `lostref-close-64` the
generator reads `e` from the loop's pending windows as soon as the baseline
snapshot is complete, and makes the reference stale from 8 slots into that
later window on. The generator fails unless the loop then records an early
pre-canceller load at a lost reference.

The `det_valid` in the first cycle after the reset belongs to a window that
ended before the reset. The generator makes that call and its window step
itself, right after the loop's own reset and settings calls, so the model
decides what the controller in its load phase must do with it. The `digital`
case changes the model canceller's coefficients from the loop's hook, as an
upset would. No case uses the model's update hook, which the RTL does not have.

## What the testbench drives

| Ports | Driven as |
|-------|-----------|
| `dp_rst`, `slot`, `slot_strobe` | reset for 8 cycles, then slot `s` in cycles `8 + 2s` and `9 + 2s`, strobe in the first; `dp_rst` again from the recorded reset to the release |
| `det_*` | in the strobe cycle of the detect slot, from the recorded sums and solution |
| `sol_valid` | in the strobe cycle of window end + 512 for every window that the model stepped |
| `est_rd_data` | two cycles after `est_rd_addr`, the words of the last `det_valid` (bit 6 = 0) or of the last snapshot (bit 6 = 1) |
| `snap_done`, `snap_*` | at the recorded snapshot result |
| `canceller_active` | the model canceller's level |
| `host_*`, `host_valid` | the last host values as levels, and a pulse at every recorded settings call |
| `update_ready`, `update_done` | ready unless an update is in flight or a load acknowledge is due; done after the update's frames at the slowest oscillator, or one cycle before the model's acknowledge slot for an update that changes the limit |
| `good_ready`, `return_ready`, `loaded_ready`, `restore_ready` | high outside `dp_rst`, `return_ready` low while a return is pending, `restore_ready` low while a restore runs |
| `return_valid`, `return_*` | in the slot before the model's readback slot, or with the restored codes and the settings copy (the host's values with the limit last acknowledged) in the slot before the model's restore-done slot, because the controller counts a `return_valid` taken in slot `t` as a call in slot `t + 1` |
| `restore_running`, `restore_done` | high from the restore transfer to `restore_done`, which comes 16 slots before the model's restore-done slot |

## Timing of the actions

The controller acts on a call some cycles after the slot of the call, and
the steps of one slot come out in the model's order. Every expected transfer
must therefore come in order, not before the slot of its call and at most
48 slots (96 cycles) after it (`+tolerance=`, `TAP_TB_TOLERANCE`). The
exceptions are the bypass of a supervisor trigger, which must come exactly in
its command slot, and an early load, which must come exactly in its act slot
(see the checks below). The slot of a transfer is the value on
`slot` in the cycle in which the output is high. The status outputs are
compared after the same delay (`+status_tolerance=`,
`TAP_TB_STATUS_TOLERANCE`), and only where no later call falls inside it. The
handshakes that the testbench answers (returned codes, restore done, limit
acknowledge) come at the model's slots whatever the delay of the request, so a
request later than the model's answer fails.

## What it checks

| Check | Rule |
|-------|------|
| update | `update_codes` and `update_limit` of each transfer equal the model's issued codes and the limit last sent; a step-limit action without new codes is one transfer with unchanged codes |
| good | `good_codes` of each transfer |
| restore | one transfer per trigger, `restore_cause` 0 for a lost reference and 1 otherwise |
| canceller | `cfg_valid` with `cfg_active` 0 for each bypass, and with `cfg_active` 1, `cfg_adapt` and `cfg_load_*` for each pre-cancel and canceller load |
| trigger bypass | `cfg_valid` with `cfg_active` 0 for each trigger exactly in slot `d + 6` for a rule judged at detect slot `d`, and exactly in slot `a + 48` for the held-at-the-reach divergence of a step that acts at slot `a` (`kTriggerCommandSlots`, `kHeldCommandSlots`) |
| early load | `cfg_valid` with `cfg_active` 1, `cfg_adapt` and `cfg_load_*` of the early load exactly in slot `d`, for a step that acts in detect slot `d` when that detect raises a trigger, and so ahead of the trigger's bypass at `d + 6` |
| returned codes | `return_request` for each readback request and after each `restore_done`, `loaded_valid` within 64 cycles of each `return_valid` |
| snapshots | `snap_start` for each snapshot start of the model, with `snap_first` equal to the low 16 bits of `F = (s & ~(W - 1)) + W`, where `s` is the model's start slot and `W` the window length in force. `snap_start` itself may come later than `s`, within the tolerance |
| status | `phase`, `converged`, `residual`, `baseline`, `restore_count` and `update_count` after each call, as above |
| status in reset | every status output, `schedule_miss` included, reads 0 from the first clock edge of `dp_rst` on |
| convergence | `converged` is 1 only once the phase has passed from the ramp to the canceller snapshot since the controller last left the load or measure phase, which only the convergence rule does |
| window | `est_window_log2` in the first cycle after every release and at every `det_valid` of a window that started after it equals the estimator's window |
| schedule | `schedule_miss` never rises |
| order | no transfer without an expected action, none early, none missing after the tolerance, no update transfer during `dp_rst` |

## Planted faults

`tap-controller-test-break` builds a copy of the RTL whose top is renamed to
`tap_controller_core` and wraps it in `fault_wrapper.sv`, which changes one
output port at run time (`+fault=NAME`). A fault counts as caught only if its
case passes without it and fails with the expected error.

| Fault | Phase | Case | Expected error |
|-------|-------|------|----------------|
| `readback_dropped` | load | `cold` A | no `return_request` transfer, or the returned codes due with no request |
| `measure_code` | measure | `cold` B | update code 0 differs |
| `precancel_adapt` | measure | `cold` A | `cfg_adapt` 1 for the pre-canceller |
| `ramp_limit` | ramp | `cold` B | `update_limit` differs |
| `track_good` | track | `cold` B | good code 2 differs |
| `cause_swapped` | restore | `lostref` B | `restore_cause` 1 for a lost reference |
| `load_coefficient` | canceller load | `lostref` B | `cfg_load_i` tap 3 differs |
| `remeasure_phase` | remeasure | `lostref` B | `phase` 5 in place of 6 |
| `snap_start_dropped` | measure | `cold` A | no `snap_start` |
| `schedule_miss` | track | `lostref` B | `schedule_miss` set |
| `update_count` | ramp | `cold` B | `update_count` differs |
| `window_after_reset` | load after a reset | `dpreset` A | `est_window_log2` differs |
| `trigger_bypass_late` | restore | `lostref` B | the trigger's bypass one slot after `d + 6` |
| `snap_first_late` | measure | `cold` A | `snap_first` differs |
| `early_load_dropped` | measure | `lostref-close-64` B | no `cfg` transfer in the act slot |

`trigger_bypass_late` holds every `cfg_valid` with `cfg_active` 0 that comes
in phase 5 (restore wait) until the same cycle of the next slot, and
`snap_first_late` adds one window to `snap_first` at every `snap_start`.
`early_load_dropped` drops a `cfg_valid` with `cfg_active` 1 in the slot of a
`det_valid` with `det_ref_lost`, as a controller would that held its load back
for a lost reference of the same slot. All three act on the ports of the core,
as the others do.

The same wrapper runs around the stand-in in `tap-controller-selfcheck`, where
all fifteen are caught. `model_replay --plant` changes a recorded code, a
status, an act slot or a snapshot result's last window, or drops a readback, in
the `cold` traces. In the `lostref-close-64` traces it adds 1 to the early
load's first coefficient or drops the early load. Each of the seven is caught in
A and B.

## Stand-in

`standin/tap_controller.sv` has the ports of `tap_controller` and runs the
model's `TapController` through DPI, with the loop's schedule of the window
steps. It sends a trigger's bypass in its command slot, sends the early load of
a trigger from a copy of its controller taken before the detect, and gives
`snap_first` from its own start slot. It reads the raw words through
`est_rd_addr` as the RTL would, takes the snapshot sums from its member windows,
and answers every handshake. It counts a `return_valid` taken in slot `t` as the
model's call in slot `t + 1`, as the RTL does. It exists to run the testbench
and show its checks failing before the RTL passes.

## What it does not check

- The engine's internal schedule beyond `schedule_miss`, and the raw-word read
  order of `est_rd_addr`.
- The real restore domain, estimator and canceller. Their handshakes are
  played at the model's slots, so a controller that depends on a different
  latency of the restore domain fails here.
- Windows that the estimator leaves unsolved (`sol_solved`), and `update_dropped`,
  which is never driven high.
- The bypass of a held-at-the-reach divergence at `a + 48`, because no case
  raises that rule. Every trigger in the cases comes from a detect.
- Early loads other than the baseline close's pre-canceller. No case stops a
  refinement of the measurement, the close of a canceller snapshot or a
  re-measure that keeps the baseline with a trigger in its act slot.
- What the canceller does with an early load. The testbench checks the
  command only, not the load's multiframe boundary or the bypassed output
  from slot `d + 8`.
- Faults inside the RTL. The planted faults act on the output ports only, so
  they show the checks work but say nothing of the RTL's internal coverage.
- With windows of 64 slots a call comes every 32 slots or so, so few status
  checks fall outside the 48-slot tolerance in those cases.
