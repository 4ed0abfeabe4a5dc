# Sunfish-txlc

Sunfish-txlc is the transmit-leakage canceller image of a reduced-duplexer FDD
small-cell radio, on a Lattice LFE5U-85F (grade 8, CABGA381). One
SystemVerilog source builds two variants: A serves two branches at 61.44 MSPS,
B one branch at 122.88 MSPS. The image takes reference and received samples
from the transceiver ASIC on 16 LVDS lanes, removes the transmit leakage in two
stages (RF vector-modulator cancellers steered through two octal SPI DACs, then
adaptive complex FIRs), and sends cleaned samples to the digital front end on
8 lanes. Captures go to a 32-bit SDR SDRAM that the host reads over SPI.

The specification is `doc/specification.rst`, the ports, registers and
ordering rules are in `doc/interface.rst`, and the project's review table is
`doc/design_review.rst`.

## Build and test

You need Yosys with `read_slang`, nextpnr-ecp5, Verilator 5, Icarus Verilog,
g++ and Python 3 with NumPy and docutils. `.ci/run` installs any of them that
is missing from Debian's packages.

The test command, as CI runs it:

```
make ci
```

It runs the steps of `tools/ci_steps.txt` side by side where they are
independent, and ends with a line `N passed, M failed`.

| Target | What it does |
| --- | --- |
| `make model-test` | bit-exact model unit tests |
| `make model-adapt-test` | estimator, tap controller and restore unit tests |
| `make vectors-check` | regenerates the replay vectors and compares them with `tests/cases/datapath` |
| `make lint` | Verilator `-Wall`, Icarus and Yosys `read_slang` on all RTL of the top level |
| `make link-test`, `make dsp-test`, `make test-regbus`, `make test-clocking` | unit testbenches of the shell, aligner and canceller, register bus and clocking |
| `make restore-test` | restore domain unit testbench |
| `make capture-test` | capture path unit testbench against the SDRAM part model |
| `make estimator-test` | leakage estimator unit testbench |
| `make tap-engine-test`, `make tap-supervisor-test`, `make tap-controller-test` | tap controller solve engine, supervisor rules and the whole controller against the model |
| `make tap-history-test` | tap-gradient history against the model |
| `make tb-top-short` | the top-level testbench, short run, A and B |
| `make synth pack VARIANT=A` | synthesis and packing for the device; `ADAPT=0` leaves out the estimators and tap controllers |
| `make pins-check` | constraints against the Trellis package database |
| `python3 tools/mutants.py run` | planted-bug check |
| `make model` | Murphi models of the capture protocol (outside CI) |
| `make model-runs` | closed-loop model runs (outside CI) |
| `make capture-full` | full-depth capture at the B rate (outside CI, about 18 minutes on 12 cores) |
| `make tb-top-full` | the top-level testbench, three seeds and longer traffic (outside CI) |
| `make closed-loop-full` | the closed loop at the pins from cold for 26 ms, A and B (outside CI) |
| `make pnr-both`, `flow/pnr.sh V SEED heap` | full-device place and route (outside CI) |
| `make bitstream VARIANT=V SEED=N` | the bitstream of a routed run, packed with `ecppack` (`make pnr-both` packs both) |
| `make coverage` | line coverage of the RTL by the short top-level list, A and B, against 90 % (outside CI, about 8 minutes on eight cores) |
| `make netlist-smoke`, `make netlist-smoke-break` | the synthesized `ADAPT=0` netlist beside the RTL, compared at the pins (`NETLIST_VARIANT=A` or `B`), and the same with one LUT inverted (outside CI, about 5 minutes) |
| `make ooc UNIT=...`, `make dsp-ooc`, `make capture-ooc`, `make estimator-ooc`, `make restore-ooc` | out-of-context timing of one unit |

Build outputs go to `build/`, which you can make a link to a cache folder.

## Status

Figures below come from the runs recorded in `runs/`, each of which names its
command and the sources it ran on. The test figures come from the CI run of
commit `d426097` and the unit testbench runs that the records name, the
out-of-context figures from the trees each `runs/ooc` record names, the
place-and-route figures from the `ADAPT=0` netlists of commit `e66961a` (A
`330a06d46905`, B `fd454971a4c3`, the same netlists at `8f9b28c`, `8da6d00`
and `7aea146`, `runs/pnr/14_snapshot_tags_same_netlists.md` and
`runs/pnr/15_snapshot_restart_same_netlists.md`) with the floorplan of
`5a5d42c`, and the closed-loop model figures from model sources
`a5c9abf901e8be96`; the model sources in the tree (`8d3303bf2b336099`, the hash
that `make model-runs` prints) give the same summary and check lines
(`runs/model/README.md`).

The RTL now holds every unit of the image: the link shell, both aligners and
cancellers, the leakage estimators, the analog tap controllers (sequencer, sum
banks, solve engine, supervisor rules and history), the register bus, the
restore domain and the capture path with its SDRAM controller. The estimators
and tap controllers sit in the top level of both variants, and with the branch
mode bit `AUTO` the analog loop runs at the pins. With every unit in it, A does
not fit the device (Open), so the image that CI synthesizes and packs for A is
built with `ADAPT=0`, which leaves the estimators and tap controllers out; B is
built complete. `make synth VARIANT=A` builds the complete A.

### Met

| Target | Result | Record |
| --- | --- | --- |
| Analog stage 25 dB within 20 ms from cold, A and B | 25 dB held from 2.75 to 4.00 ms, convergence reported at 6.43 to 10.34 ms | `runs/model/cold.md` |
| Digital stage 20 dB more, 45 dB in total, drifting leakage | total minimum 53.15 to 55.11 dB from cold | `runs/model/cold.md` |
| Closed loop at the pins for 26 ms, RTL, A and B | from cold with a load change to half the band at 12 ms, every output sample, code set, returned code set and DAC update equals the lockstep model (1,604,826 and 1,602,778 exact samples per stream), and the suppression targets are met: analog at 25 dB or more from 2.52 to 3.74 ms after the cold start, and from 20 ms on analog at least 29.8 dB and digital at least 23.9 dB in every interval | `closed_loop_full`, `doc/spec/verification.rst` |
| Restore within 100 µs, no step above the limit (model) | worst 72.24 µs (A), 72.25 µs (B) from 384 codes with a frame in flight at the slowest oscillator | `runs/model/restore.md` |
| Restore within 100 µs, no step above the limit (restore domain RTL alone) | 72.93 µs from the request at the port to the DAC settled, against the unit's share of 90.625 µs, at the slowest oscillator; every LDAC checked against the limit | `make restore-test`, `tb/unit/restore/README.md` |
| Tap phase errors up to 180° and gain errors | met | `runs/model/taperr.md` |
| Smallest legal step limit with the largest window | convergence at 16.49 ms (A), 11.56 ms (B) with bursts over the measurement | `runs/model/limits.md` |
| Cold start with no false divergence, under uplink bursts | no rule fired, 53.56 dB or more in total | `runs/model/coldseq.md` |
| Each finding of the second review on the algorithm | fault shown without its fix and met with it in A and B, except the slow-divergence run in A (Open) | `runs/model/fault-*.md` |
| Model follows the RTL's architecture and schedule | snapshots from the estimator's own snapshot unit, the engine's kernel cycles as bounds of every step's work, late action of steps whose work does not fit; every run rerun | `runs/model/README.md` |
| Analog tap controller RTL matches the model | every action (codes, limit, good codes, restores, canceller loads, readback, snapshot starts with the first window that `snap_first` names) and the status in 38 short and 39 full unit cases in A and B (cold start, a load change in tracking, lost reference both ways, divergence, digital divergence, limit lowered and raised, datapath reset with an access in the first cycle after it, dither 0, 64 and 1024-slot windows, a lost reference in the measurement, the ramp and tracking before convergence at 128 and at 64-slot windows, with the re-measure's snapshot restarted after its first window began, a lost reference judged at the act slot of the baseline snapshot's close, the controller held in reset during the measurement); every trigger's bypass command exactly in slot d + 6 of its detect, and the load of a step acting in that slot exactly in its act slot; the status reads 0 in reset; convergence only after the convergence rule; `schedule_miss` never rises; 15 planted faults caught | `make tap-controller-test`, `tb/unit/tap_controller/README.md` |
| Solve engine kernels match the model | 2,000 random kernel sequences, 95,994 results, with every kernel's cycle count checked | `make tap-engine-test-full`, `runs/ooc/tap_engine/README.md` |
| Supervisor rules match the model | 30,200 windows per variant at and around every threshold, the divergence decision also against the rule in 64-bit arithmetic, decision 8 cycles after `det_valid`, 7 planted faults caught and one listed as equivalent | `make tap-supervisor-test` |
| Leakage estimator matches the model | every solved window and every snapshot bit for bit in 41 of 41 cases, among them snapshot starts that reach the RTL 1 slot to a window late with `snap_first` naming the model's first window, at 64, 256 and 1024-slot windows, starts after that window's last sample, each reported as a schedule miss, and starts in chosen cycles around an earlier snapshot's last window, tail windows, solve start and `snap_done`, whose outcome the restart rule gives (cancelled before `snap_done`, solve left out before its start); 10 of these cases failed on the RTL before the fix (next weights wrong after a start 35 to 59 cycles after the last window, cancelled result let out by a start up to 13 cycles before `snap_done`, engine held, tail mark lost); which windows are solved follows the specification's queue rule; every snapshot solved in time at every window size; 13 planted faults and 4 RTL faults caught | `make estimator-test`, `tb/unit/estimator/README.rst` |
| RTL matches the bit-exact model sample for sample | aligner and canceller vectors, including coefficient reloads while active, A and B; every output sample of the top-level short runs | `make dsp-test`, `make tb-top-short` |
| Pin-to-pin latency under 1 µs, the same after every reset and relock | 51.25 cycles less the ASIC launch time (417 ns), unchanged through drops, resets and relocks | `doc/spec/latency.rst`, `tb-top-short` |
| Link status at the pins, A and B | `LINK_STATUS` compared whole, link by link, before, during and after a drop of each link and after `LINK_CLEAR`; both tests fail when link 1's byte carries link 0's flags | `tb-top-short` (link_drop), `make test-regbus` |
| A stopped link never replays old samples | invalid latch through a 16-multiframe epoch wrap | `make link-test`, `tag_wrap` |
| SYSREF at any whole number of multiframes | periods 1, 3, 4 and 5 and host arms in traffic | `make link-test`, `sysref_period_3`, `sysref_period_4` |
| Capture and readback at the top level, A and B | one page captured and read back over the host SPI, every sample read compared with what the links sent | `tb-top-short` (capture) |
| Host SPI and capture status at the pins, A and B | a `CAP_DATA` read cut by `CS_N` after 1 to 15 data bits takes nothing, in single and burst frames; a trigger refused with `BUSY` during a capture, a readback or a wait for the sdram domain sets `TRIGGER_REFUSED`; `STATUS` bits 13 and 14 follow the capture state; each test failed on the RTL before the fix | `tb-top-short` (host_read_cut, capture_trigger_refused, capture_status_bits), `make test-regbus` (125 checks, cuts at every bit) |
| SYSREF status at the pins, A and B | `SYSREF_STATUS` bits 15:8 count only the loads that move a running counter, and an arm clears bit 1; each test failed on the RTL before the fix | `tb-top-short` (sysref_move_count, sysref_arm_clears_loaded, sysref_glitch), `make link-test` |
| Cold start cut by a lost reference, and the tap status through a reset, at the pins, A and B | after a restore during the cold-start measurement a new measurement and ramp follow, and `TAP_STATE` never reports convergence before eight tracking updates; +0x09 to +0x0F read 0 after a set with `AUTO` 0; each test failed on the RTL before the fix | `tb-top-short` (auto_cold_cut_lost_reference, auto_off_clears_status) |
| Divergence threshold | saturates in the model and the supervisor, which compares `rho` with the 33-bit sum; checked against the rule in 64-bit arithmetic on about 9,000 windows per variant with a threshold beyond 32 bits | `make tap-supervisor-test`, `make model-adapt-test` |
| Closed loop at the top level from cold, A and B | under `AUTO` every output sample, issued code set (made at the model's act slot), returned code set and DAC update equals the lockstep model: 38,106 (A) and 36,058 (B) exact samples per stream in the 0.45 ms CI run, 191,706 and 189,658 over 3 ms into the ramp and tracking; issues reach the port 17 to 60 cycles after the start of their act slot, within the 48-slot bound; the planted act-slot and late-issue faults are caught; the lockstep model agrees with `Loop` on every DAC write and interval | `tb-top-short` (closed_loop_cold), `make closed-loop-check`, `doc/spec/verification.rst` |
| Bypass at a supervisor trigger at the pins, A and B | with `DET_WINDOW` 6 under `AUTO`, a divergence (leakage raised 15 dB) and a lost reference (transmit power 30 dB down for 40 µs) during the pre-cancelled measurement: the RTL's and the lockstep model's outputs both equal the received sample from slot d + 8 of the detect slot d, and every sample, code set, returned code set and DAC update equals the model through the restore and the re-measure; both tests failed on the RTL and the model before the fix (RTL from d + 9, model from d + 1). A lost reference judged in the act slot d = 512j - 1 of the baseline snapshot's close: the close's load goes out in slot d and applies at the boundary, the RTL and the model both carry it in slots d + 2 to d + 7 (6 samples in A, 12 in B) and bypass from d + 8; the test failed on the model before it kept the load (it never loaded) | `tb-top-short` (closed_loop_trigger, closed_loop_trigger_lost, closed_loop_trigger_load), Supervisor rules |
| Full-depth capture at the B rate without overrun | 32768 pages (182.1 ms), all 16,777,216 words checked, no SDRAM model error, worst refresh gap 854 cycles; after the page-row fix 3 of the 12 slices were run again and passed | `make capture-full`, `runs/capture/full_depth.md` |
| SDRAM commands checked against the part | every command at the pins checked against the bank state and the assumed timing in 63 unit runs and in every top-level run | `make capture-test` |
| Every counterexample trace of the capture models is a test of the RTL | 17 traces replayed, including the six of the pipeline model as built; one of them found a stale page-row compare in the RTL, now fixed; 12 RTL faults caught, each against a passing baseline | `make capture-test-break`, `tb/unit/capture/README.rst` |
| Each domain's reset alone, access in the first cycle after it | shell, register bus, restore domain (dp, ctrl, osc power-on), capture path (dp, sdram, ctrl), tap controller (dp) | unit testbenches, `domain_resets` |
| Lost reference interrupt through a loss of the radio reference | `host_irq_n` low while the ctrl domain is in reset, cause and enables readable after the relock | `irq_reference_lost` |
| Every port has its pin, bank and I/O standard | 130 pins, checked against the Trellis database; 57 SDRAM pin registers packed into I/O cells | `make pins-check`, `make capture-pins` |
| Capture protocol model-checked before its RTL, and its pipeline again as built | message model 1.55 M states, pipeline model 0.13 M states and 0.71 M at the full refresh interval, no error; 14 of 14 planted model faults found | `make model`, `make model-murphi-selftest`, `doc/spec/capture_sdram.rst` |
| Packing fails on a design that does not fit | the packing step names every resource above the device's count and fails | `flow/pack.sh` |
| Hold reported on every place-and-route run | one hold line per clock from nextpnr's routed analysis, no violation on any run | `flow/report.py`, `runs/pnr/` |
| Planted bugs caught | 6 live rows (one in the constraints) all caught, one row shown equivalent | `tests/mutants/table.tsv` |
| Both variants placed and routed on the full device, built with `ADAPT=0` | the committed seed 1 and seeds 3 and 4 of A and all four seeds of B meet every clock with no hold violation: A `dp_clk` 140.73, 139.16 and 143.14 MHz, B `dp_clk` 142.11, 147.08, 147.56 and 134.93 MHz, `sdram_clk` 170.85 MHz or more, the receive link clocks 127.91 MHz or more; A seed 2 did not finish routing | `runs/pnr/13_reset_copies_receive_regions.md` |
| The bitstream packs | A and B, seed 1 of the signed-off runs: 739,272 and 707,745 bytes from `ecppack --compress`; a damaged configuration fails | `make bitstream`, `runs/pnr/13_reset_copies_receive_regions.md` |
| Clock crossings bounded in the routed delays | every register-to-register crossing listed and within its bound on every routed seed of A and B (4,301 and 2,660 register pairs); the SDRAM side's reset releases take 1.41 to 1.87 ns against 6.21 ns, from local copies of `dp_rst` and `ctrl_rst`; the divider phase sample of CLKOS2 within its bound on every run with the clock cells' delay assumed (Open); seven planted faults fail the check on A seed 1 of these runs and on B seed 1 of the previous record | `make crossing-check`, `make crossing-check-faults`, `runs/pnr/12_fixes_four_seeds.md`, `runs/pnr/13_reset_copies_receive_regions.md` |
| Top-level testbench, full run (seeds 1 to 3, 6 to 40 multiframes, A and B) | 146 of 161 runs pass on `1193f53`, among them `closed_loop_cold` for 3 ms and `auto_cold_cut_lost_reference` up to convergence reported at the pins (by 10.71 ms of simulated time in A and 6.69 ms in B, with a lost reference in the measurement) on every seed; `restore_lost_reference` and `step_limit_lowered` fail on purpose and `closed_loop_standin` fails in B (Open) | `make tb-top-full`, `doc/spec/verification.rst` |
| Testbench covers 90 % of the RTL's lines | 94.3 % of 12,271 lines in the 41 short runs of A and B; 89.0 % without the two generated program ROMs, which count one line per word (Open) | `make coverage`, `runs/coverage/short_list.md` |
| Smoke test passes on the synthesized netlist | A and B built with `ADAPT=0` (the netlists of the place-and-route runs) beside the RTL for 220 µs through training, a register read, a commit and four multiframes: no pin difference, 2,048 words at the front end; one inverted LUT is caught | `make netlist-smoke`, `make netlist-smoke-break`, `runs/netlist/smoke.md` |
| CI within about 20 minutes | 900 s for the CI run of `d426097` on a clean clone, with the top-level testbench built in 97 and 83 s per variant and its 52 short runs in 318 s | `make ci` |
| Earlier full-die misses fixed at their cause | the canceller's load strobe registered a cycle ahead (B seed 2 from 108.52 to 139.94 MHz), the SDRAM controller core and the pin module's logic kept in one region (B seed 2 from 153.02 to 163.00 MHz) | `runs/pnr/06_load_strobe_hold.md`, `runs/pnr/09_pin_logic_region.md` |

### Open

| Item | State |
| --- | --- |
| A with every unit does not fit the device | A with every unit packs to 109,257 of the device's 83,640 LUTs (131 %) and 83,797 of 83,640 flip-flops, while B packs to 68,426 LUTs (81 %) (`runs/units.md`). Two tap controllers take about 21,800 LUT sites each and two estimators about 18,000 each, against estimates of 4,200 and 6,500. CI therefore packs A with `ADAPT=0`. The next step is a sequencer built as one register file behind one arithmetic unit, run as a microprogram (`runs/ooc/tap_controller/README.md`) |
| Tap controller out of context | the wrapper reaches 75.27 / 79.80 MHz at 21,831 LUT sites against 163.84 MHz after two attempts (the first at 54 to 59 MHz and 28,781 LUT sites); the sequencer's step decisions limit it, and the sequencer alone reaches 77.60 / 79.05 MHz on the sources of `3658b7b` (run 12). The solve engine alone reached 150.15 to 153.26 MHz after 29 recorded runs (fetch decode, normalize-shift choice, the divider's 78-bit step), and 141.28, 158.53 and 149.16 MHz after its rewrite for Icarus, which keeps the logic (`runs/ooc/tap_engine/README.md`) |
| Leakage estimator out of context | A 151.70 / 152.95 / 144.36 MHz and B half 0 152.16 / 149.57 / 154.61 MHz (seeds 1, 2, 3) against 163.84 MHz, half 1 171.82 / 188.04 / 191.35 MHz, on the sources of `7aea146` (run 25, repeated as run 27). Against the figures of the earlier final run (A 139.68 / 140.59 / 145.50, half 0 153.37 / 144.78 / 140.90 MHz), A seed 3 is 1.14 MHz and half 0 seed 1 1.21 MHz below; the other seeds are above. Best figures 163.29 MHz (A, run 24) and 158.81 MHz (half 0, run 19) of 27 recorded runs. The sign nets of the `rho` and `spectrum` dividers, the peer drain decode and single long routes in a large spread unit limit it, and a change to one path moves the others by up to 20 MHz per seed. The `snap_start` port reaches the enables of about 480 snapshot output registers through one LUT, a path that out-of-context runs do not time (`runs/ooc/estimator/README.md`) |
| Canceller A out of context | 143.70 / 160.90 / 149.19 MHz with the current tools (the unchanged RTL also misses), from the registered load strobe through the load select; the specification's table quotes an older run |
| Restore-domain stand-in in B | `closed_loop_standin` (outside CI) fails in B on the stand-in's own lateness check: in the ramp the good entry and the code update of one slot start 2 cycles apart, 9 times in 1.5 ms; every update is as the model expects (`doc/spec/verification.rst`) |
| Closed-loop tests with a reset or a host write | `restore_lost_reference` and `step_limit_lowered` fail because the lockstep model does not yet follow a datapath reset or a host write under `AUTO`. `closed_loop_full` (26 ms, about 28 minutes per variant) runs outside CI |
| Capture path `sdram_clk` out of context | misses 204.8 MHz on every seed after three attempts; after the page-row fix seeds 1 to 6 give 167.56 to 182.58 MHz (`runs/ooc/capture/README.md`) |
| Complete image placed and routed, release seeds | the complete image of B (81 % of the LUTs) fails placement with the heap placer in the SDRAM core region, also with the region enlarged, and places with the static placer, whose estimate misses `dp_clk` (47.88 MHz), both receive link clocks and `sdram_clk`; no routed figure yet (`runs/pnr/10_complete_B_placement.md`). A does not fit. The signed-off runs are of A and B built with `ADAPT=0` |
| Digital stage share of 20 dB in every 0.25 ms interval | missed in four branches (power A branch 0 19.44 dB, power B 17.29 dB, long A 17.14 and 16.85 dB) while the total stays above 45 dB; the canceller's own floor in strong uplink and the drift outside a narrowed band limit it (`runs/model/power.md`) |
| Slow divergence (second review, good pointer follows the walk) | not met in A after three attempts: restored residual 28.12 dB against 29.00 dB (best 28.42 dB against 28.46 dB on earlier sources), because the leakage drifts during the walk and the first walk step lies inside the good margin (`runs/model/fault-d.md`) |
| Tap controller unit testbench | actions are matched in order within 48 slots of their call (the RTL issues updates up to 37 slots after it), so a load that lands one multiframe late is found only at the top level; no case fires the rule for a branch held at the reach, so its bypass command in slot a + 48 is not exercised by any test; the load that a step sends before a trigger of its own slot is exercised for the baseline close of the measurement only (`lostref-close-64` and, at the pins, `closed_loop_trigger_load`), not for a refinement, the close of a canceller snapshot or a re-measure that keeps the baseline |
| Fixed shell regions and boundary registers | the SDRAM core, the phase sampler and the two receive links have regions (specification, Floorplan); the transmit link, the elastic buffers, the register bus and the DAC masters do not, the branches are not held to their halves of the die, and no boundary register has a fixed placement |
| Routability of A | A seed 2 did not finish routing with the receive regions (25,967 arcs left after 4,325 s) nor without them; the heap placer still leaves rows 60 to 94 empty outside the receive regions (`runs/pnr/13_reset_copies_receive_regions.md`) |
| SYSREF pin budget | open: the assumed window (setup 3 ns, hold 1 ns against `ref_clk`) leaves the `dp_clk` edge −1.76 to +1.62 ns at the I/O register, and the routed parts already place it at +1.18 to +1.23 ns before ECLKSYNCB, CLKDIVF, DCCA, the global spine and the PLL's phase offset, for which nextpnr and the Trellis timing data have no figure (at most 0.39 ns would fit). `link_sysref` samples every `dp_clk` edge, so the board's SYSREF timing decides the load edge (Clock and reset plan, SYSREF budget; `runs/pnr/11_phase_sample_sysref.md`) |
| Divider phase sample bound | the crossing check bounds the CLKOS2 route against the `dp_clk` clock route, but nextpnr has no delay for ECLKSYNCB, CLKDIVF, DCCA and the fixed connections of the global network, and the check assumes their sum at 0 to 2.00 ns, a figure that no datasheet gives and that must be confirmed against the vendor's timing model |
| Release checks | line coverage is 89.0 % without the generated program ROMs, and the tap sequencer, sums, supervisor and history are reached only up to the cold-start ramp (`runs/coverage/short_list.md`); the netlist smoke test has not run on the complete B, and it compares neither `sdram_dq` nor a capture; `make test-clocking` checks for no unknown control output after reset only on the pins it lists; Icarus still gives "sorry: constant selects" notes in `ctrl_regs.sv`, which `make lint` filters |

Every assumed external figure (radio reference 30.72 MHz, SYSREF period,
oscillator tolerance, DAC SPI timing and settling, SDRAM part timing) is
marked in `doc/spec/clock_plan.rst`. The SDRAM sits on banks 0 and 1 at the
top edge, because CABGA381 bonds only configuration bank 8 on the bottom edge
(`doc/spec/pins.rst`).

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `link/`, `dsp/`, `ctrl/`, `capture/`, `restore/`, `adapt/` (leakage estimator and tap controller), `top/`, `common/`, and `sim/ecp5/` behavioural models of the ECP5 primitives for simulation only |
| `model/` | C++ models: `bitexact/` datapath, `analog/` analog path, `adapt/` estimator, tap controller and restore domain |
| `tb/` | top-level testbench (`top/`), unit testbenches (`unit/`) and the netlist smoke test (`netlist/`) |
| `formal/murphi/` | Murphi models of the capture protocol |
| `constraints/` | the LPF shared by A and B |
| `flow/` | synthesis, packing and place-and-route scripts |
| `tools/` | generators, checks and the CI step runner |
| `tests/cases/` | test inputs the project writes |
| `runs/` | run records with report excerpts |
