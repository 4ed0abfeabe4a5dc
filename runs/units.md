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

## Whole image with the estimators and the tap supervisor

The top level now holds the two leakage estimators of A (one estimator in two
halves in B), the tap supervisor and the tap controller's ports. The tap
controller itself was not lintable yet, so these runs used a stand-in with its
ports that instantiates the supervisor, keeps every issue port idle and folds
the estimator outputs into a status register so that synthesis keeps the
estimator. The stand-in's own 307 LUT sites are not counted below, and the
controller's sequencer, engine, sum banks and history are missing. The
estimator is the working-tree version with the one-product solve engine.

The whole-image figures come from `flow/synth.sh` as it is (flat
`synth_ecp5 -nowidelut`), with the stand-in on the source list. LUT sites count
a carry cell as two.

| Variant | LUT4 | CCU2C | LUT sites | Flip-flops | EBR (DP16KD + PDPW16KD) | MULT18X18D | Synthesis |
| --- | --- | --- | --- | --- | --- | --- | --- |
| A | 44,686 | 8,233 | 61,152 of 83,640 | 56,651 | 36 + 2 | 144 of 156 | 787 s |
| B | 31,686 | 5,796 | 43,278 | 42,534 | 21 + 2 | 126 | 647 s |

The per-unit figures below come from a second synthesis of the same sources
with the hierarchy kept at each unit (`read_slang --keep-hierarchy` and
`keep_hierarchy` on the units), so no logic is shared across a unit boundary.
That run gives 65,114 LUT sites in A and 46,413 in B, about 6 % and 7 % more
than the flat runs. Figures are per instance, for A.

| Unit | Count | Estimate LUTs / RAMs / multipliers | In the image: LUT sites / EBRs / MULT18X18D |
| --- | --- | --- | --- |
| Sample-link shell | 1 | 5,500 / 8 / 0 | 4,562 / 4 / 0 |
| Reference aligner | 2 | 2,200 / 2 / 8 | 784 / 1 / 6 |
| Digital residual canceller | 2 | 5,800 / 6 / 24 | 5,080 / 0 / 24 |
| Leakage estimator | 2 | 6,500 / 14 / 16 | 18,077 / 15 / 42 (B: half 0 18,303 / 15 / 42, half 1 3,485 / 0 / 24) |
| Analog tap controller, supervisor only | 2 | 4,200 / 24 / 4 | 1,243 / 0 / 0 |
| Capture path and SDRAM controller | 1 | 3,200 / 10 / 0 | 2,297 / 2 / 0 |
| Register bus, DAC masters, link and clock supervisor | 1 | 2,400 / 2 / 0 | register bus 3,786 / 0 / 0, restore domain 2,323 / 0 / 0, clocking 117 / 0 / 0 |
| Top-level logic (set apply, controller configuration, status) | 1 | none | 1,056 / 0 / 0 |

A reaches 144 of the 156 `MULT18X18D` without the tap controllers' engines.
Their four multipliers each bring it to 152, which a later run with the tap
controller of the working tree (sequencer, engine, sum banks and history, not
finished and not yet tested) confirmed. That run does not fit the device in
LUTs, as the table shows: the two controllers add about 49,300 LUT sites,
some 24,600 each against the estimate of 4,200.

| Variant | LUT4 | CCU2C | LUT sites | Distributed RAM (DPR16X4) | Flip-flops | EBR | MULT18X18D | Synthesis |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| A, working-tree tap controller | 83,455 | 13,504 | 110,463 of 83,640 | 496 | 86,086 | 88 + 2 | 152 of 156 | 1,331 s |
 The supervisor forms its two
products with shift-and-add in LUTs, so it adds none. The estimator stays the
largest excess over its estimate, through its 24 correlator and 6 squarer
multipliers and the LUTs of its exact 48-bit sums, dividers and engine.

## Whole image with the tap controllers

After the sequencer's area rework the real tap controller replaced the
stand-in. The runs below used `flow/synth.sh` and `flow/pack.sh` on the tree
of the commit that added the `ADAPT` parameter (Yosys with `read_slang`,
nextpnr-ecp5 0.11.1 `--pack-only`).

| Build | LUT4 | TRELLIS_FF | EBR (DP16KD + PDPW16KD) | MULT18X18D | Packed `TRELLIS_COMB` | Result |
| --- | --- | --- | --- | --- | --- | --- |
| A, `ADAPT=1` | 71,774 | 83,799 | 94 + 2 | 152 of 156 | 109,257 of 83,640 (131 %) | does not fit, also 83,797 flip-flops of 83,640 |
| B, `ADAPT=1` | 45,321 | 56,154 | 50 + 2 | 130 | 68,426 (81 %) | fits |
| A, `ADAPT=0` | 16,924 | 17,475 | 6 + 2 | 60 | 24,691 (29 %) | fits, no estimators or tap controllers |

Out of context one tap controller takes 21,831 LUT sites (`runs/ooc/tap_controller/README.md`)
and one estimator about 18,000, so the two of each in A need about 80,000 LUT
sites on their own.
