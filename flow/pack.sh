#!/bin/bash
# Packing of txlc_top into the LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stamp.sh

variant=${1:?usage: pack.sh A|B}
out=${BUILD:-build}/flow/$variant
netlist=$out/txlc_top.json
lpf=constraints/txlc.lpf
[ -f "$netlist" ] || { echo "pack $variant: $netlist missing, run synth first" >&2; exit 1; }
[ -f "$lpf" ] || { echo "pack $variant: $lpf missing" >&2; exit 1; }

hash=$(inputs_hash "$netlist" "$lpf" flow/clocks.py flow/pack.sh "$(nextpnr-ecp5 --version 2>&1)")
if stamp_current "$out/pack.stamp" "$hash" "$out/pack_utilization.txt"; then
    echo "pack $variant: inputs unchanged, result kept"
    cat "$out/pack_utilization.txt"
    exit 0
fi
rm -f "$out/pack.stamp"

echo "pack $variant: nextpnr-ecp5 --pack-only"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" --lpf "$lpf" \
    --pre-pack flow/clocks.py --pack-only --log "$out/pack.log" --quiet
seconds=$(( $(date +%s) - start ))

# Keep the device utilization table of the log
{
    echo "variant $variant, pack ${seconds} s"
    sed -n '/Device utilisation:/,/^Info: *$/p' "$out/pack.log" | grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|CLKDIVF|ECLKSYNCB|OSCG|TRELLIS_IO'
} | tee "$out/pack_utilization.txt"

# Fail on any resource above the device's count, because nextpnr packs an oversized design without an error
over=$(sed -n '/Device utilisation:/,/^Info: *$/p' "$out/pack.log" \
    | awk '$3 ~ /^[0-9]+\/$/ { used = $3; sub("/", "", used); if (used + 0 > $4 + 0) print $2, used, "of", $4 }')
if [ -n "$over" ]; then
    echo "pack $variant: FAIL, the design does not fit the device:"
    echo "$over" | sed "s/^/pack $variant:   /"
    exit 1
fi
grep -q 'TRELLIS_COMB' "$out/pack_utilization.txt" || { echo "pack $variant: FAIL, no utilisation table in $out/pack.log" >&2; exit 1; }

echo "$hash" > "$out/pack.stamp"
