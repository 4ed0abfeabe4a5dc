# Tap controller solve engine out of context

`make tap-engine-ooc` runs `flow/ooc.sh tap_engine` with the engine's four files
(`OOC_SOURCES="rtl/adapt/tap_pkg.sv rtl/adapt/tap_engine.sv rtl/adapt/tap_engine_mult18.sv
rtl/adapt/tap_engine_program.sv"`, `BUILD=build/tap_engine`). The script synthesizes the unit alone
(`read_slang`, `synth_ecp5 -nowidelut`) and places and routes it with `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context`, `dp_clk` at 163.84 MHz, on nextpnr's default seed. The target
then places and routes the same netlist on seeds 2 and 3 side by side (`TAP_ENGINE_SEEDS`). A run takes about 3.5 minutes per seed. Tools were Yosys 0.69+post and nextpnr-0.11.1, on an
uncommitted tree based on ebd4e59.

## Result

No seed meets 163.84 MHz. The best is 153.26 MHz (seed 3), 0.42 ns short. No hold violation is
reported on any seed. The netlist two changes earlier (run 27) reached 156.84 MHz on seed 3 and 148.13 MHz on
seed 2, so the last two changes moved the figures only within the spread of the seeds.

| Seed | dp_clk Fmax (MHz) | Slack (ns) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- | --- | --- |
| default | 150.15 | -0.557 | 6458 | 4561 | 22 | 4 |
| 2 | 152.63 | -0.449 | 6458 | 4561 | 22 | 4 |
| 3 | 153.26 | -0.422 | 6458 | 4561 | 22 | 4 |

Synthesis reports 5,158 LUT4, 436 CCU2C, 32 TRELLIS_DPR16X4 (the quotient memory), 22 DP16KD (the
program 18 in six banks of 1,024 words, the data memory 4) and the four MULT18X18D of the lane.

## Cause and fix

The first netlist reached 32.44 MHz. Its saturation compared 128-bit values with the limits, and
the post-ops, the saturation and the normalize shift (a 64-step priority loop) sat in one cycle.
Each further run removed the worst path of the one before. Only changes that kept the
engine bit-exact were taken: the program generator and its simulator follow every latency change,
and the Verilated testbench passed on 300 cases after each one.

| Run | Change | Worst path after it | dp_clk (MHz) |
| --- | --- | --- | --- |
| 1 | first netlist | 128-bit compares of the saturation, post-ops in the same cycle | 32.44 |
| 2 | saturation by the bits above the sign, post-ops a stage of their own | negation and compares of the code clamp | 60.34 |
| 3 | post-ops by sign and bit flags | normalize shift as a 64-step priority chain | 51.80 |
| 4 | normalize shift by groups of four bits over two stages | ROM clock-to-output into the next-address logic | 81.19 |
| 5 | ROM word in a fabric register, calls drop the word behind them | kind table pulled up against the ROM by synthesis | 91.62 |
| 7 | shift size and direction a stage ahead of the shifter | 16-group priority of the normalize shift | 97.56 |
| 8 | normalize shift only into the shift registers, three stages | wrap and saturation in one cycle | 116.89 |
| 9 | a stage that finds the widths the value fits | wait count compare into the ROM enables | 121.30 |
| 10 | wait counted down from its first cycle | saturation value of the divider formed by a subtraction | 142.65 |
| 12 | thermometer mask for it, running maximum compared a stage ahead | ROM depth select after the block RAM outputs | 145.54 |
| 13 | every ROM bank registered in the fabric before the select | shift register negated for the rounding constant | 152.53 |
| 16 | shifts kept as size and direction, maximum compared in halves | fetch hold decoded from the op register | 152.02 |
| 19 | control words decoded as they enter the op register, hold registered a cycle ahead | divider subtract and restore mux | 158.33 |
| 20 | non-restoring divider | read-collision bypass LUT after the data memory | 145.05, 159.64, 149.39 |
| 21 | `no_rw_check` on the data memory | kind table behind the op register's valid bit | 142.45, 152.00, 152.72 |
| 24 | kind table as a constant vector from its own kind register | normalize shift's zero test of the maximum | 153.80 |
| 25 | sign flags of the value and of the maximum kept in registers | divider add-or-subtract step | 156.05, killed, killed |
| 27 | (same netlist, all seeds) | divider on the default seed, ROM address increment on seeds 2 and 3 | 156.05, 148.13, 156.84 |
| 28 | divider narrowed to a 76-bit divisor with four copies of the remainder's sign, next ROM address kept in a register | rounding constant decoded behind the shift source | 153.78 |
| 29 | rounding constants formed when the shift registers are written | fetch hold and end decode behind the op register, top-group pick of the normalize shift | 150.15, 152.63, 153.26 |

Runs 6, 11, 14, 15, 17, 18, 22, 23 and 26 are left out: they moved the worst path to a neighbour of
the same kind, let synthesis pull the kind table against the ROM output again (run 22, 125.28 MHz),
or chained the two halves of a carry-select divider into one longer carry (run 26, 128.57 MHz).
The extra stages lengthened the pipeline from 16 to 19 cycles between dependent ops and the fetch
from 1 to 3 cycles, which raised STEP from 445 to 476 cycles and FOLLOW from 1,793 to 1,900.

```
default seed
Info:   clk-to-q  0.40  0.40 Source op_valid_TRELLIS_FF_Q.Q
Info:    routing  1.07  1.47 Net op_valid (48,21) -> (46,18)
Info:      setup  0.00  6.66 Source hold_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'dp_clk': 150.15 MHz (FAIL at 163.85 MHz)

seed 3
Info:   clk-to-q  0.40  0.40 Source op_valid_TRELLIS_FF_Q.Q
Info:    routing  0.58  0.97 Net op_valid (63,21) -> (59,21)
Info:      setup  0.17  6.53 Source program_rom.rom5.0.1.ADB6
ERROR: Max frequency for clock 'dp_clk': 153.26 MHz (FAIL at 163.85 MHz)
```

## Rewrite for Icarus

The struct-field and bit selects of four `always_comb` blocks moved into
continuous assignments, and the divider's step became one, because Icarus
gives "sorry: constant selects" for them. Yosys `equiv_make` and
`equiv_simple` of the old engine against the new, each read with
`read_slang`, `proc`, `flatten` and `memory_map`, proved all 43,869 `$equiv`
cells. Synthesis maps 5,132 LUT4 instead of 5,158, with the same flip-flops,
and `make tap-engine-ooc` gives 141.28, 158.53 and 149.16 MHz on the default
seed and seeds 2 and 3 against 163.84 MHz.

## Not done

The engine misses 163.84 MHz by 0.4 to 0.6 ns. The remaining paths are six or seven LUT levels in
the fetch control (the op register's valid bit through the hold, end and call decode into the hold
register and the ROM address), in the normalize shift's pick of the top group, and the divider's
78-bit add-or-subtract step. The next attempts would decode the fetch control one more cycle ahead
(one more cycle per call and return) and split the divider's carry over two cycles with two quotient
bits per step. The engine has not been placed in the full design, and its 6,458 LUT sites and 22
block RAMs are well above the requirements' estimate for a whole controller (4,200 LUTs, 24 RAMs).
