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
| `make estimator-test` | leakage estimator unit testbench (fails until the solve engine exists, see Open) |
| `make tap-history-test` | tap-gradient history against the model |
| `make tb-top-short` | the top-level testbench, short run, A and B |
| `make synth pack VARIANT=A` | synthesis and packing for the device |
| `make pins-check` | constraints against the Trellis package database |
| `python3 tools/mutants.py run` | planted-bug check |
| `make model` | Murphi models of the capture protocol (outside CI) |
| `make model-runs` | closed-loop model runs (outside CI) |
| `make capture-full` | full-depth capture at the B rate (outside CI, about 18 minutes on 12 cores) |
| `make tb-top-full` | the top-level testbench, three seeds and longer traffic (outside CI) |
| `make pnr-both`, `flow/pnr.sh V SEED heap` | full-device place and route (outside CI) |
| `make ooc UNIT=...`, `make dsp-ooc`, `make capture-ooc`, `make estimator-ooc`, `make restore-ooc` | out-of-context timing of one unit |

Build outputs go to `build/`, which you can make a link to a cache folder.

## Status

Figures below come from the runs recorded in `runs/`, each of which names its
command and the sources it ran on. The test figures come from the CI run of
commit `32e4309` and the unit testbench runs that the records name, the
out-of-context figures from the trees each `runs/ooc` record names, the
place-and-route figures from the netlists of commit `2ff27d4` (RTL unchanged
through `7c8e00a`, whose region they used), and the closed-loop model figures
from model sources `5708deed3515b213` (the hash that `make model-runs`
prints), committed in `1582d74` and unchanged since.

The image now holds the link shell, both aligners and cancellers, the register
bus, the restore domain (DAC masters, restore sequencer, last good codes, the
copy of the safety settings and the clock rule) and the capture path with its
SDRAM controller. The leakage estimator is built as a unit (sums, detect
measures, snapshots and its solve engine) and the tap controller only as its
history ring, so neither is in the top level yet, and the analog loop does not
run in the RTL.

### Met

| Target | Result | Record |
| --- | --- | --- |
| Analog stage 25 dB within 20 ms from cold, A and B | 25 dB held from 3.0 to 4.0 ms, convergence reported at 6.6 to 10.1 ms | `runs/model/cold.md` |
| Digital stage 20 dB more, 45 dB in total, drifting leakage | total minimum 53.4 to 54.5 dB from cold | `runs/model/cold.md` |
| Restore within 100 µs, no step above the limit (model) | worst 72.24 µs (A), 72.25 µs (B) from 384 codes with a frame in flight at the slowest oscillator | `runs/model/restore.md` |
| Restore within 100 µs, no step above the limit (restore domain RTL alone) | 72.93 µs from the request at the port to the DAC settled, against the unit's share of 90.625 µs, at the slowest oscillator; every LDAC checked against the limit | `make restore-test`, `tb/unit/restore/README.md` |
| Tap phase errors up to 180° and gain errors | met | `runs/model/taperr.md` |
| Smallest legal step limit with the largest window | convergence at 15.1 ms (A), 11.9 ms (B) with bursts over the measurement | `runs/model/limits.md` |
| Cold start with no false divergence, under uplink bursts | no rule fired, 53.6 dB or more in total | `runs/model/coldseq.md` |
| Each finding of the second review on the algorithm | fault shown without its fix and met with it in A and B, except the slow-divergence run in A (Open) | `runs/model/fault-*.md` |
| Model follows the tap controller RTL's schedule | late action of steps whose engine work does not fit, normal matrix from the first half of a pair, 36-bit saturation; every run rerun | `runs/model/README.md` |
| RTL matches the bit-exact model sample for sample | aligner and canceller vectors, A and B; every output sample of the top-level short runs; estimator sums and detect measures in every window of its unit tests | `make dsp-test`, `make tb-top-short`, `make estimator-smoke` |
| Pin-to-pin latency under 1 µs, the same after every reset and relock | 51.25 cycles less the ASIC launch time (417 ns), unchanged through drops, resets and relocks | `doc/spec/latency.rst`, `tb-top-short` |
| A stopped link never replays old samples | invalid latch through a 16-multiframe epoch wrap | `make link-test`, `tag_wrap` |
| SYSREF at any whole number of multiframes | periods 1, 3, 4 and 5 and host arms in traffic | `make link-test`, `sysref_period_3`, `sysref_period_4` |
| Capture and readback at the top level, A and B | one page captured and read back over the host SPI, every sample read compared with what the links sent | `tb-top-short` (capture) |
| Full-depth capture at the B rate without overrun | 32768 pages (182.1 ms), all 16,777,216 words checked, no SDRAM model error, worst refresh gap 854 cycles | `make capture-full`, `runs/capture/full_depth.md` |
| SDRAM commands checked against the part | every command at the pins checked against the bank state and the assumed timing in 51 unit runs and in every top-level run; every counterexample trace of the model checked before the RTL is a unit test | `make capture-test` |
| Each domain's reset alone, access in the first cycle after it | shell, register bus, restore domain (dp, ctrl, osc power-on) and capture path (dp, sdram, ctrl) | unit testbenches, `domain_resets` |
| Lost reference interrupt through a loss of the radio reference | `host_irq_n` low while the ctrl domain is in reset, cause and enables readable after the relock | `irq_reference_lost` |
| Every port has its pin, bank and I/O standard | 130 pins, checked against the Trellis database; 57 SDRAM pin registers packed into I/O cells | `make pins-check`, `make capture-pins` |
| Capture protocol model-checked before its RTL, and its pipeline again as built | message model 1.55 M states, pipeline model 0.13 M states and 0.71 M at the full refresh interval, no error; four protocol faults found and settled before the RTL; 14 of 14 planted model faults found | `make model`, `make model-murphi-selftest`, `doc/spec/capture_sdram.rst` |
| Hold reported on every place-and-route run | one hold line per clock from nextpnr's routed analysis, no violation on any run | `flow/report.py`, `runs/pnr/` |
| Planted bugs caught | 6 live rows (one in the constraints) all caught, one row shown equivalent | `tests/mutants/table.tsv` |
| Both variants placed and routed on the full device with the capture path and the restore domain | the committed seed 1 and seed 3 meet every clock in A (`dp_clk` 143.88 and 141.02, `sdram_clk` 169.46 and 183.35 MHz) and B (129.63 and 140.51, 166.20 and 164.18 MHz) with the SDRAM core region; no hold violation on any run; A uses 24,489 LUT sites, 8 EBRs and 60 multipliers, B 22,101, 8 and 60 | `runs/pnr/08_capture_restore_region.md` |
| Clock crossings bounded in the routed delays | every register-to-register crossing listed and within its bound in A seed 2 and B seed 1 (4401 and 2684 register pairs); five planted faults fail the check | `make crossing-check`, `runs/pnr/07_crossings.md`, `runs/pnr/08_capture_restore_region.md` |
| Earlier full-die misses fixed at their cause | the canceller's load strobe registered a cycle ahead (B seed 2 from 108.52 to 139.94 MHz), the SDRAM controller core kept in one region | `runs/pnr/06_load_strobe_hold.md`, `runs/pnr/08_capture_restore_region.md` |

### Open

| Item | State |
| --- | --- |
| Analog tap controller and the dp_clk supervisor rules in RTL | only the history ring is built (56,205 checks against the model, 180.77 MHz out of context); the architecture and cycle budget are in the tap controller section. Until it exists the restore domain's dp_clk ports are idle, the analog loop does not close at the top level, `restore_lost_reference` and `step_limit_lowered` fail on purpose in the full run, and `STEP_LIMIT` writes are rejected |
| Leakage estimator at 64-slot windows | `make estimator-test` passes 17 of 25 cases. The 8 cases with 64-slot windows fail on `sol_solved` and zero weights, because one solve engine solves about one window in six at that size while the testbench expects every window solved; every window and snapshot the engine does solve matches the model bit for bit. Solving them all needs about five engines, which the device's multipliers cannot give, so the schedule (the model's or the testbench's expectation) needs a decision |
| Leakage estimator out of context | 44 to 47 MHz with the solve engine against 164 MHz (152.09 to 160.88 MHz without it); the engine's register file EBR feeds an unpipelined 48x64 product. Without the engine, the rho divider's choice, the accumulator carry segments and the detect enable limit it (`runs/ooc/estimator/README.md`) |
| Capture path `sdram_clk` out of context | 175.90 / 184.37 / 180.67 MHz on seeds 1 to 3 against 204.8 MHz after three attempts (SELECT rebuilt, EBR output register, registered job choice); the readiness flag inputs, five to six LUTs with about 4 ns of routing, limit it (`runs/ooc/capture/README.md`) |
| Release seeds | with the SDRAM core region B seed 2 misses `sdram_clk` by 25 ps (part of the command choice in the pin module sits outside the region, the next fix is in the record), and A seeds 2 and 4 and B seed 4 had not finished routing, so not all four seeds are reported yet |
| Closed loop at the top level and the full-length closed-loop run | not possible until the estimator's solve and the tap controller exist; the DAC bus models at the pins already fail any step above the limit in force |
| Digital stage share of 20 dB in every 0.25 ms interval | missed in four branches (16.62 to 19.78 dB) while the total stays at 46.50 dB or more; the canceller's own floor in strong uplink and the drift outside a narrowed band limit it. Three attempts are recorded in `runs/model/power.md` |
| Slow divergence (second review, good pointer follows the walk) | not met in A after three attempts: restored residual 27.92 dB, best 28.42 dB, against 28.46 dB, because the leakage drifts during the walk and the first walk step lies inside the good margin; A without the fix restores the same codes, so the fault is not shown in A (met and shown in B, `runs/model/fault-d.md`) |
| Unit resources | the estimator (22,232 LUT sites, 18 EBRs and 54 multipliers with its solve engine) and the register bus with the restore domain (about 5,190 LUT sites) exceed the requirements' estimates, which are estimates only; two estimators with 54 multipliers each would leave A short of multipliers for the tap controllers (`runs/units.md`) |
| Fixed shell regions and boundary registers | only the SDRAM core region exists; the link shells and the boundary registers are not placed in fixed regions yet |
| Release checks | line coverage and the smoke test on the synthesized netlist are not done. `make test-clocking` runs the whole top level in Icarus and checks for no unknown control output after reset, only on the pins it lists |
| Capture lockout fix | a new trigger now clears the flag of a page that lost a word (found by an equivalence bench of the SDRAM controller, outside the tree); no unit test reaches that case yet |
| Traces of the as-built pipeline model | the six new counterexample traces in `tests/cases/murphi` (guard cycle, spare word, chain flags, idle bus cycle, last page, FIFO depth) are not replayed by the capture unit testbench yet, and two replayed traces still assume the timing before the guard cycle |

Every assumed external figure (radio reference 30.72 MHz, SYSREF period,
oscillator tolerance, DAC SPI timing and settling, SDRAM part timing) is
marked in `doc/spec/clock_plan.rst`. The SDRAM sits on banks 0 and 1 at the
top edge, because CABGA381 bonds only configuration bank 8 on the bottom edge
(`doc/spec/pins.rst`).

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `link/`, `dsp/`, `ctrl/`, `capture/`, `restore/`, `adapt/` (estimator and tap history), `top/`, `common/`, and `sim/ecp5/` behavioural models of the ECP5 primitives for simulation only |
| `model/` | C++ models: `bitexact/` datapath, `analog/` analog path, `adapt/` estimator, tap controller and restore domain |
| `tb/` | top-level testbench (`top/`) and unit testbenches (`unit/`) |
| `formal/murphi/` | Murphi models of the capture protocol |
| `constraints/` | the LPF shared by A and B |
| `flow/` | synthesis, packing and place-and-route scripts |
| `tools/` | generators, checks and the CI step runner |
| `tests/cases/` | test inputs the project writes |
| `runs/` | run records with report excerpts |
