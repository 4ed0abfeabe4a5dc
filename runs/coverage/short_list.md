# Line coverage of the short top-level list

This run measures how many of the RTL's lines the top-level testbench
reaches. Both variants are built with Verilator `--coverage-line` into
`build/coverage/tb_top/` (`TB_TOP_COVERAGE=1 tb/top/build.sh`), and every run
of the short list of `tb/top/run_tests.py` is made once, seed 1, each in a
folder of its own so that its `coverage.dat` is kept. The checker canaries
and the bus model self-test are left out, because a canary passes only by
failing and the self-test holds no RTL. `verilator_coverage` merges the runs
that passed, and `tools/coverage.py table` sums the lines with a coverage
point and the lines hit, per folder and per file of `rtl/`. The simulation
models in `rtl/sim/` are not counted.

The command is `make coverage`, outside CI. With `COVERAGE_JOBS=8` it took
8 minutes: 197 s to build A and 172 s to build B side by side, then the 41
runs eight at a time, beside other work on the machine.

## Result

The run was made on the tree of the commit that adds this record, which
has the solve engine's rewrite for Icarus (the same logic, proved equivalent
by Yosys) and `closed_loop_cold` in the short list. All 41 runs passed. An
earlier run without `closed_loop_cold` (39 runs) gave 94.3 % and 88.9 %.

| Folder | Lines | Covered | Line coverage |
| --- | ---: | ---: | ---: |
| `rtl/adapt` | 9532 | 8976 | 94.2 % |
| `rtl/capture` | 696 | 674 | 96.8 % |
| `rtl/common` | 17 | 17 | 100.0 % |
| `rtl/ctrl` | 542 | 529 | 97.6 % |
| `rtl/dsp` | 439 | 373 | 85.0 % |
| `rtl/link` | 536 | 518 | 96.6 % |
| `rtl/restore` | 281 | 268 | 95.4 % |
| `rtl/top` | 228 | 221 | 96.9 % |
| total | 12271 | 11576 | 94.3 % |
| total without the two generated program ROMs | 6214 | 5528 | 89.0 % |

The requirement of 90 % of the RTL's lines is met on the total. Note that the
two program ROMs that `tools/tap_engine_program.py` and
`tools/estimator_solve_program.py` write hold one line per word (5,403 and
654 lines, 99.8 % and 100 % covered), so they make up half of the count.
Without them the figure is 89.0 %, below the requirement, and the check does
not judge that figure.

The tool ends with

```
coverage: 41 runs merged into build/coverage/merged.dat
coverage: PASS, 94.3 % of the RTL's lines covered, the target is 90 %
```

and it fails below the target, on an unparsed line of the merged data and on
a run that failed. On the data of `bringup_traffic` in A alone it printed
`coverage: FAIL, 72.9 % of the RTL's lines covered, the target is 90 %` and
exited with 1.

## Least-covered units

| File | Line coverage | Lines not reached |
| --- | ---: | --- |
| `rtl/dsp/frac_table.svh` | 7.5 % | the tap sets of fractional delays 1 to 63, because every test sets `ALIGN_FRAC` to 0 |
| `rtl/adapt/tap_sequencer.sv` | 71.2 % | the tracking look-ahead, the guard and reach tables of other window sizes and the dither of a tracking step, because the short runs stop in the cold-start ramp |
| `rtl/adapt/tap_sums.sv` | 71.6 % | a window that starts while the previous stream is still busy, and the reference bank of a pair |
| `rtl/adapt/tap_supervisor.sv` | 80.6 % | the divergence, digital divergence and stall triggers, and the scaling of other window sizes, because no rule fires in the short runs |
| `rtl/adapt/tap_history.sv` | 81.5 % | the marking of a good entry, which starts only after convergence |
| `rtl/top/clk_phase_check.sv` | 82.1 % | the fault outcome after 8 slips or misses of the divider phase |
| `rtl/restore/restore_dac_master.sv` | 86.2 % | an update dropped because another one is pending |
| `rtl/adapt/estimator_sums.sv` | 88.0 % | the constant functions `job_a` and `job_b`, which only set local parameters at elaboration, so Verilator counts them but never runs them |

The tap controller's own unit testbench (`make tap-controller-test`) reaches
tracking, divergence and the history marks, but this figure counts the
top-level testbench alone.

## Not checked

Branch, toggle and expression coverage were not measured. Line coverage of
the full test list (`make tb-top-full`) was not measured.
