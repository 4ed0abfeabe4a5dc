# Unit resources against the requirements' estimates

The requirements give the LUTs, block RAMs and multipliers of each unit for A
as estimates. The figures below come from each unit's own synthesis and
out-of-context run (`synth_ecp5 -nowidelut`, LUT sites after packing with
carry cells included), so they are per instance and for A unless the row says
otherwise. Nothing was padded or cut to meet an estimate.

| Unit | Count | Estimate LUTs / RAMs / multipliers | Measured LUTs / EBRs / MULT18X18D | Record |
| --- | --- | --- | --- | --- |
| Sample-link shell | 1 | 5,500 / 8 / 0 | not timed alone as one unit, its EBRs are the 4 elastic buffers | `runs/ooc/top`, `runs/pnr/` |
| Reference aligner | 2 | 2,200 / 2 / 8 | 761 / 1 / 6 | `runs/ooc/dsp/README.md` |
| Digital residual canceller | 2 | 5,800 / 6 / 24 | 6,673 / 0 / 24 | `runs/ooc/dsp/README.md` |
| Leakage estimator | 2 | 6,500 / 14 / 16 | 22,232 / 18 / 54 (11,421 / 4 / 30 without the solve engine) | `runs/ooc/estimator/README.md` |
| Analog tap controller, history ring only | 2 | 4,200 / 24 / 4 | 803 / 8 / 0 | `runs/ooc/tap_history/README.md` |
| Capture path and SDRAM controller | 1 | 3,200 / 10 / 0 | 2,451 / 2 / 0 | `runs/ooc/capture/README.md` |
| Register bus, DAC masters, link and clock supervisor | 1 | 2,400 / 2 / 0 | register bus 2,714 / 0 / 0, restore domain 2,475 / 0 / 0 | `runs/ooc/top/txlc_register_bus.md`, `runs/ooc/restore/README.md` |

The estimator needs more multipliers than estimated because its sums take 46
real products per sample (23 per branch at two cycles per sample, 24 with the
product split used), which the Leakage estimator section derives, and its
solve engine adds two 48x64-bit product lanes. Its LUTs are mostly the 48-bit
accumulators with registered carries, the three dividers of the detect
measures and the engine. The tap controller's own logic and solve engine are
not built, so that row is incomplete. The register bus row exceeds its estimate mainly through the
restore domain's two DAC frame engines and the register file's read
multiplexer.
