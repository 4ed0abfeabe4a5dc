#!/bin/bash
# Synthesis of txlc_top for one variant
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stamp.sh

variant=${1:?usage: synth.sh A|B}
case "$variant" in
    A) number=0 ;;
    B) number=1 ;;
    *) echo "synth: variant must be A or B" >&2; exit 2 ;;
esac

# ADAPT=0 leaves out the estimators and tap controllers
adapt=${ADAPT:-1}
case "$adapt" in
    0|1) ;;
    *) echo "synth: ADAPT must be 0 or 1" >&2; exit 2 ;;
esac

out=${BUILD:-build}/flow/$variant
mkdir -p "$out"
sources=$(flow/sources.sh | tr '\n' ' ')
datdir=$(yosys-config --datdir)

# Skip the run when no input changed
hash=$(inputs_hash $sources rtl/dsp/*.svh flow/synth.sh "$(yosys -V)" "$number" "$adapt")
if stamp_current "$out/synth.stamp" "$hash" "$out/txlc_top.json" "$out/utilization.txt"; then
    echo "synth $variant: inputs unchanged, netlist kept"
    cat "$out/utilization.txt"
    exit 0
fi
rm -f "$out/synth.stamp"

# Map without wide-function muxes, because ABC aborts in &mfs on variant B with them and the LUT count is lower
echo "synth $variant: yosys read_slang and synth_ecp5 -nowidelut, ADAPT=$adapt"
start=$(date +%s)
yosys -q -l "$out/synth.log" -p "
    read_slang $datdir/ecp5/cells_bb.v $sources -I rtl/dsp --top txlc_top -G VARIANT=$number -G ADAPT=$adapt;
    synth_ecp5 -nowidelut -top txlc_top -json $out/txlc_top.json;
    tee -q -o $out/stat.txt stat" > /dev/null
seconds=$(( $(date +%s) - start ))

# A crashed ABC leaves a warning and a netlist, which must not count as a result
if grep -q 'ABC: execution of command.*failed' "$out/synth.log"; then
    echo "synth $variant: ABC failed, see $out/synth.log" >&2
    exit 1
fi

# Report the resources that the device budget counts, block RAM in both of its cell types
{
    echo "variant $variant, ADAPT=$adapt, synthesis ${seconds} s"
    for cell in LUT4 TRELLIS_FF DP16KD PDPW16KD MULT18X18D; do
        count=$(awk -v cell="$cell" '$2 == cell { n = $1 } END { print n + 0 }' "$out/stat.txt")
        printf '%-11s %6d\n' "$cell" "$count"
    done
} | tee "$out/utilization.txt"

echo "$hash" > "$out/synth.stamp"
