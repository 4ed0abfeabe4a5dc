# Tap-gradient history out of context

`make tap-history-ooc` runs `flow/ooc.sh tap_history` with `OOC_SOURCES=rtl/adapt/tap_history.sv`,
which synthesizes the unit alone (`read_slang`, `synth_ecp5 -nowidelut`) and places and routes it
with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`, `dp_clk` at 163.84 MHz.
`flow/ooc.sh` has no seed option, so its run uses the nextpnr default seed. The target then places
and routes the same netlist again with `--seed 2` and the same constraints. Tools were Yosys
0.69+post and nextpnr-0.11.1.

## Result

Both runs meet 163.84 MHz. Neither log holds a hold violation.

| Run | dp_clk Fmax (MHz) | Slack (ns) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- |
| default seed | 185.15 | 0.702 | 803 | 748 | 8 | 0 |
| seed 2 | 180.77 | 0.571 | 803 | 748 | 8 | 0 |

The ring maps to eight DP16KD, one per 512x36 bank, as intended. The worst path of both runs is
the EBR clock-to-output into the fabric register behind the bank.

```
default seed
Info:   clk-to-q  4.10  4.10 Source g_bank[1].ring.0.0.DOA9
Info:    routing  1.30  5.40 Net bank_data[45] (31,22) -> (31,21)
Info: Max frequency for clock 'dp_clk': 185.15 MHz (PASS at 163.85 MHz)

seed 2
Info:   clk-to-q  4.26  4.26 Source g_bank[6].ring.0.0.DOB12
Info:    routing  1.27  5.53 Net bank_data[246] (28,22) -> (28,9)
Info: Max frequency for clock 'dp_clk': 180.77 MHz (PASS at 163.85 MHz)
```

## First build

The first build selected the bank straight from the EBR outputs into `rd_data` and the word kept
for a mark. It failed at 128.04 MHz. Yosys does not use the output register of the EBR, so its
4.1 ns clock-to-output was followed by three LUT levels of the 8:1 bank select.

```
Info:   clk-to-q  4.10  4.10 Source g_bank[0].ring.0.0.DOA6
Info:    routing  1.23  5.33 Net bank_data[6] (19,22) -> (18,21)
Info:    routing  0.66  6.17 Net rd_data_TRELLIS_FF_Q_DI_LUT4_Z_15_D_LUT4_Z_D[1] (18,21) -> (18,20)
Info:    routing  0.89  7.24 Net rd_data_TRELLIS_FF_Q_DI_LUT4_Z_15_D[3] (18,20) -> (22,20)
ERROR: Max frequency for clock 'dp_clk': 128.04 MHz (FAIL at 163.85 MHz)
```

Every bank output is now registered in the fabric before the select, and the EBR write address and
data are registered as well. A read takes three cycles instead of two, and a write or a mark stays
busy until its last EBR write has happened. This costs 340 flip-flops.

| Build | Fmax, default seed (MHz) | Fmax, seed 2 (MHz) | TRELLIS_COMB | TRELLIS_FF |
| --- | --- | --- | --- | --- |
| select from the EBR outputs | 128.04 | not run | 811 | 408 |
| bank outputs and write port registered | 185.15 | 180.77 | 803 | 748 |

## Not checked

The unit is placed alone. Its input ports are not timed out of context, and the route from the
controller's registers, which do not exist yet, is not known. The bitstream was not packed.
