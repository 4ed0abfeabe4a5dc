#!/bin/bash
# Lint of txlc_top in both variants
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/flow/lint
mkdir -p "$out"
sim_sources=$(flow/sources.sh sim | tr '\n' ' ')
sources=$(flow/sources.sh | tr '\n' ' ')
datdir=$(yosys-config --datdir)
failed=0
passed=0

for variant in 0 1; do
    echo "lint: verilator -Wall VARIANT=$variant"
    if verilator --lint-only -Wall --timing --timescale 1ps/1ps -Irtl/dsp -GVARIANT=$variant \
            flow/lint.vlt $sim_sources --top-module txlc_top > "$out/verilator_$variant.log" 2>&1; then
        passed=$((passed + 1))
    else
        grep -E '^%(Warning|Error)' "$out/verilator_$variant.log" | head -40
        failed=$((failed + 1))
    fi

    echo "lint: iverilog -g2012 VARIANT=$variant"
    if iverilog -g2012 -Irtl/dsp -Ptxlc_top.VARIANT=$variant -s txlc_top -o "$out/icarus_$variant.vvp" \
            $sim_sources > "$out/icarus_$variant.log" 2>&1 && ! grep -q 'error' "$out/icarus_$variant.log"; then
        passed=$((passed + 1))
    else
        grep -v 'sorry: constant selects' "$out/icarus_$variant.log" | head -40
        failed=$((failed + 1))
    fi

    echo "lint: yosys read_slang VARIANT=$variant"
    if yosys -q -l "$out/slang_$variant.log" -p "read_slang $datdir/ecp5/cells_bb.v $sources -I rtl/dsp \
            --top txlc_top -G VARIANT=$variant; hierarchy -check -top txlc_top" > /dev/null 2>&1; then
        passed=$((passed + 1))
    else
        grep -iE 'error' "$out/slang_$variant.log" | head -40
        failed=$((failed + 1))
    fi
done

# Check the build without the estimators and tap controllers as well
for variant in 0 1; do
    echo "lint: verilator -Wall VARIANT=$variant ADAPT=0"
    if verilator --lint-only -Wall --timing --timescale 1ps/1ps -Irtl/dsp -GVARIANT=$variant -GADAPT=0 \
            flow/lint.vlt $sim_sources --top-module txlc_top > "$out/verilator_${variant}_noadapt.log" 2>&1; then
        passed=$((passed + 1))
    else
        grep -E '^%(Warning|Error)' "$out/verilator_${variant}_noadapt.log" | head -40
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
