#!/bin/bash
# Full-device place and route of txlc_top
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stamp.sh

variant=${1:?usage: pnr.sh A|B [seed] [placer]}
seed=${2:-1}
placer=${3:-heap}
netlist=${BUILD:-build}/flow/$variant/txlc_top.json
out=${BUILD:-build}/flow/$variant/pnr_seed$seed
[ "$placer" = heap ] || out=${BUILD:-build}/flow/$variant/pnr_${placer}_seed$seed
lpf=constraints/txlc.lpf
mkdir -p "$out"
[ -f "$netlist" ] || { echo "pnr $variant: $netlist missing, run synth first" >&2; exit 1; }
command -v rsvg-convert > /dev/null || { echo "pnr $variant: rsvg-convert missing (Debian package librsvg2-bin)" >&2; exit 1; }

hash=$(inputs_hash "$netlist" "$lpf" flow/clocks.py flow/floorplan.py flow/pnr.sh flow/report.py flow/placement.py "$seed" "$placer" \
    "$(nextpnr-ecp5 --version 2>&1)")
if stamp_current "$out/pnr.stamp" "$hash" "$out/summary.txt"; then
    echo "pnr $variant seed $seed: inputs unchanged, result kept"
    cat "$out/summary.txt"
    grep -q 'nextpnr exit 0,' "$out/summary.txt" && ! grep -q 'FAIL' "$out/summary.txt"
    exit
fi
rm -f "$out/pnr.stamp"

# Timing failures are not allowed, so nextpnr exits non-zero on a missed clock
echo "pnr $variant seed $seed: nextpnr-ecp5 --placer $placer"
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" --lpf "$lpf" \
    --pre-pack flow/clocks.py --pre-place flow/floorplan.py --placer "$placer" --seed "$seed" \
    --report "$out/report.json" --write "$out/routed.json" \
    --textcfg "$out/txlc_top.config" --log "$out/pnr.log" --quiet || status=$?
seconds=$(( $(date +%s) - start ))
echo "pnr $variant seed $seed: nextpnr exit $status after $seconds s"

# Draw the placement with one colour per unit
if [ -f "$out/routed.json" ]; then
    python3 flow/placement.py "$out/routed.json" "$out/placement.svg" --title "variant $variant, seed $seed"
    rsvg-convert "$out/placement.svg" -o "$out/placement.png"
fi

report_status=0
netlist_id=$(sha256sum "$netlist" | cut -c1-12)
python3 flow/report.py --log "$out/pnr.log" --report "$out/report.json" \
    --title "variant $variant, seed $seed, placer $placer, netlist $netlist_id, nextpnr exit $status, ${seconds} s" \
    > "$out/summary.txt" || report_status=$?
cat "$out/summary.txt"

echo "$hash" > "$out/pnr.stamp"
[ "$status" -eq 0 ] && [ "$report_status" -eq 0 ]
