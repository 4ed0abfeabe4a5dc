# Canceller load strobe registered, SYSREF at any period, hold on every run

Both variants were synthesized again and placed and routed with
`flow/pnr.sh <variant> <seed> heap` on seeds 1 to 4, all eight runs side by
side, nextpnr-ecp5 0.11.1, no allow-fail option. The netlists (A
`18b13ca4680c`, B `f01fa44981b2`) carry two RTL changes: the canceller's load
strobe and the SYSREF comparison in `link_sysref`. Every clock is met on all
eight runs, and no run reports a hold violation.

## Load strobe

B seed 2 of the previous record missed `dp_clk` at 108.52 MHz. The canceller
formed its coefficient load strobe from `in_valid` in the same cycle, and that
strobe selected the load into the accumulators of both halves. In B the path
left the merged valid register at the right edge of the die and crossed it
twice (7.92 ns of routing).

The top level now hands each canceller the apply one cycle early
(`cfg_apply_next`, taken from the apply delay line one stage before its end)
together with the shell's `rx_valid_next`. The canceller registers its own
apply, the apply-with-sample and the load decision, so the strobe into the
accumulators starts at a flip-flop of each half. Synthesis keeps one load
register per half in B. The bit-exact behaviour is unchanged: `make dsp-test`
and `make tb-top-short` pass in A and B.

## Hold

nextpnr-ecp5 0.11.1 runs the hold check in its timing analysis of the routed
design, with the minimum delays of the speed grade and the clock skew of each
path. It checks paths inside one clock and between clocks it finds related
through logic, and leaves unrelated crossings alone. It prints hold results
only for violating paths, as `N Hold/min time violations (showing 10 worst
paths)` followed by `ERROR: Hold/min time violation for clock '...'` and the
path, whose last segment is the hold time and whose total is the slack. The
run then exits non-zero. The `--report` JSON holds `fmax`, `critical_paths`
and `utilization` and no hold figure, so a met clock has no hold slack to
report.

A small probe on the same device showed the check at work. With the launch
register clocked through 16 LUTs, nextpnr reported

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge c[16]' -> 'posedge clk$TRELLIS_IO_IN':
Info:       hold -0.23 -5.75 Source b_TRELLIS_FF_Q.M
```

and exited with status 1. With the capture register clocked through the LUTs
instead, which is the real hold hazard, it reported nothing. The skew between
related clocks appears to enter with the opposite sign. The image has no clock
derived through logic, so only the same-clock checks apply to it.

`flow/report.py` now prints one hold line per clock on every run. It takes the
routed analysis from the router's closing line on and, for a clean clock,
quotes the routed critical path header of that clock, which comes from the
same analysis pass as the hold check. A violation gives its count, worst slack
and log line and fails the run. The script fails when the log has no routed
analysis, when a clock of the Fmax table has no routed path report, or when a
hold violation cannot be parsed. Each case was seen to fail once on a bad log:
a log cut before routing, a log without the `dp_clk` path header, a hold
section without its hold segment (exit 1 each), and the probe log above (exit
2, `hold clk$TRELLIS_IO_IN: 1 listed, worst slack -5.75 ns, FAIL`).

## Results

Fmax of `dp_clk` in MHz with setup slack in ns. The hold column is the line of
the new report for `dp_clk`. The old logs, read again with the new script,
show no hold violation either.

| Variant, seed | Before | After | Hold, after |
| --- | --- | --- | --- |
| A, 1 | 126.37 (+0.225) | 142.17 (+1.104) | no violation, log line 1143 |
| A, 2 | 137.23 (+0.851) | 145.10 (+1.246) | no violation, log line 1138 |
| A, 3 | 137.01 (+0.839) | 134.66 (+0.712) | no violation, log line 1175 |
| A, 4 | 132.64 (+0.599) | 133.49 (+0.647) | no violation, log line 1156 |
| B, 1 | 129.92 (+0.441) | 138.50 (+0.918) | no violation, log line 1161 |
| B, 2 | **108.52 (−1.077), FAIL** | 139.94 (+0.992) | no violation, log line 1175 |
| B, 3 | 125.58 (+0.175) | 139.00 (+0.944) | no violation, log line 1201 |
| B, 4 | 127.50 (+0.295) | 139.66 (+0.978) | no violation, log line 1184 |

The other clocks after the change, with run time. Every one of their hold
lines reads "no violation in the routed analysis".

| Variant, seed | rx0_sclk | rx1_sclk | ctrl_clk | osc_clk | Run time |
| --- | --- | --- | --- | --- | --- |
| A, 1 | 151.54 (+1.539) | 147.08 (+1.339) | 92.50 (+21.74) | 257.86 (+26.89) | 1134 s |
| A, 2 | 151.77 (+1.549) | 155.01 (+1.687) | 92.28 (+21.72) | 251.32 (+26.79) | 1541 s |
| A, 3 | 150.11 (+1.476) | 144.13 (+1.200) | 93.48 (+21.86) | 232.61 (+26.47) | 1552 s |
| A, 4 | 135.10 (+0.736) | 147.36 (+1.352) | 79.20 (+19.93) | 239.23 (+26.59) | 1659 s |
| B, 1 | 161.29 (+1.938) | 132.24 (+0.576) | 83.67 (+20.60) | 249.44 (+26.76) | 1274 s |
| B, 2 | 141.94 (+1.093) | 130.38 (+0.468) | 90.69 (+21.53) | 227.32 (+26.37) | 1738 s |
| B, 3 | 150.63 (+1.499) | 147.54 (+1.360) | 87.41 (+21.11) | 221.19 (+26.25) | 1734 s |
| B, 4 | 145.56 (+1.268) | 152.51 (+1.581) | 91.73 (+21.65) | 242.48 (+26.65) | 1698 s |

Utilization is 20239 TRELLIS_COMB and 13920 TRELLIS_FF in A, 17824 and 12531
in B, with 6 DP16KD and 60 MULT18X18D in each.

## What limits dp_clk now

On B seed 2 the worst path runs from a register-bus configuration register
across the die into a peer coefficient copy and on into the other half's
accumulator:

```
Info:   clk-to-q  0.40  0.40 Source register_bus.cfg_mu_shift_TRELLIS_FF_DI_2.Q
Info:    routing  3.26  3.65 Net register_bus.cfg_mu_shift_TRELLIS_FF_DI_2_Q[2] (58,44) -> (123,43)
Info:      setup  0.00  7.15 Source lane_pair[1].canceller.g_tap[3].g_own.acc_q_..._TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 5.85 ns routing
```

On A seed 4 it is the elastic buffer's margin logic of group 1 into the read
stage of group 3 (5.05 ns of routing), as on A seed 1 before. `dp_clk` keeps
0.65 to 1.25 ns of slack, and the lowest slack of any clock is now
`rx1_sclk` on B seed 2 with 0.468 ns.

## Not checked

The out-of-context canceller runs (`make dsp-ooc`) were not repeated. No hold
slack exists for a met clock, because nextpnr does not print one. Unrelated
clock crossings are not hold-checked by nextpnr and rely on their
synchronizers.
