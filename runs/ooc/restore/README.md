# Restore domain out of context

`make restore-ooc` runs `flow/ooc.sh restore_domain` with the unit's own source list, which
synthesizes variant A with `synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --out-of-context` on the default seed, every known clock at 4/3 of its frequency.
The target then places the same netlist on seeds 2 and 3 and synthesizes and places variant B
on the default seed, all three side by side. It takes about 4 minutes. Tools were Yosys 0.69+post
and nextpnr-0.11.1, and logs stay in `build/restore/`.

## Final result

Every run meets every clock, and no run reports a hold violation. COMB counts the LUT sites after
packing, carry cells included.

| Run | osc_clk (43.34) | dp_clk (163.85) | ctrl_clk (40.96) | rx0_sclk (163.85) | rx1_sclk (163.85) | sdram_clk (164.00) | COMB | FF |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A, default seed | 61.85 | 242.01 | 415.97 | 522.47 | 522.47 | 483.33 | 2475 | 2709 |
| A, seed 2 | 61.99 | 227.69 | 400.64 | 522.47 | 483.33 | 504.29 | 2475 | 2709 |
| A, seed 3 | 61.85 | 234.14 | 440.92 | 504.29 | 504.29 | 483.33 | 2475 | 2709 |
| B, default seed | 65.22 | 225.53 | 382.56 | 504.29 | 522.47 | 504.29 | 1878 | 2213 |

Figures are Fmax in MHz, with the target in the heading. Yosys maps A to 1931 LUT4, 201 CCU2C and
2709 flip-flops, and uses no EBR and no multiplier. B is smaller because the ports of the unused
branch never take a transfer, so most of the second master is removed. Together with the register
bus (2714 COMB in its own run) the row "Register bus, DAC masters, link and clock supervisor" comes
to about 5190 LUT sites in A, above the estimate of 2,400 LUTs in the requirements. About two
thirds of the restore domain are the two frame engines, whose parallel compare of 8 target codes
against the codes last written and whose 8-to-1 channel selects dominate.

```
Info: Max frequency for clock   'osc_clk': 61.85 MHz (PASS at 43.34 MHz)
Info: Max frequency for clock    'dp_clk': 242.01 MHz (PASS at 163.85 MHz)
```

The worst `osc_clk` path runs from a code last written through the change compare and the start
decision of an update into the `dac0_mosi` register (16.2 ns). The worst `dp_clk` path runs from
the peer-ready synchronizer through the ready of the update handshake into the clock enable of the
held codes.

## How the figures were reached

The first build clamped all 8 channels of an update in parallel and loaded the first frame, code
included, in the cycle in which the update started. `osc_clk` failed on that path, from a code last
written through the 17-bit difference, the clamp, the changed flags and the channel select into the
frame register.

```
unit restore_domain, out of context, clocks at 4/3, nextpnr exit 1
osc_clk                           36.10      43.34     -4.627  FAIL
TRELLIS_COMB     4476 /  83640
```

A code is first shifted out in cycle 17 of its frame, so the engine now clamps one channel at a
time, in cycle 1 of that channel's frame, with one clamp unit per DAC. Only the change compare stays
parallel, because the first frame and an update without change must be decided in the start cycle.
Update lengths are unchanged at `52k + 4` cycles.

| Build | osc_clk Fmax (MHz) | COMB | FF |
| --- | --- | --- | --- |
| parallel clamp, A, default seed | 36.10 (FAIL) | 4476 | 2931 |
| one clamp per DAC, A, default seed | 61.85 (PASS) | 2475 | 2709 |

## Not checked

The crossings between `osc_clk`, `dp_clk` and `ctrl_clk` are listed by nextpnr but not constrained,
so their routed delays are left to the project's crossing check. The held data of a handshake is
read by `osc_clk` at least one cycle after it is written, which that check must confirm. The DAC
pins and `host_irq_n` are registered, but their pad timing is only seen in the full-chip run.
`sdram_clk` was timed at the default 164 MHz rather than 4/3 of 153.6 MHz (204.8 MHz), because
`flow/clocks.py` names that net `sdram_clock`. Its monitor counter reached at least 478 MHz, so the
result holds either way.
