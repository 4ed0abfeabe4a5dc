#!/bin/bash
# One unit alone, out of context with every clock raised by a third
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stamp.sh

unit=${1:?usage: ooc.sh UNIT}
frequency=164
scale=1.33333
out=${BUILD:-build}/flow/ooc/$unit
mkdir -p "$out"
# Take a unit's own file list from OOC_SOURCES while it is outside the top level
sources=${OOC_SOURCES:-$(flow/sources.sh | tr '\n' ' ')}
datdir=$(yosys-config --datdir)
grep -qE "^[[:space:]]*module[[:space:]]+$unit\b" $sources || { echo "ooc: no module $unit in the sources" >&2; exit 2; }

hash=$(inputs_hash $sources rtl/dsp/*.svh flow/ooc.sh flow/clocks.py flow/report.py "$unit" "$frequency" "$scale" \
    "$(yosys -V)" "$(nextpnr-ecp5 --version 2>&1)")
if stamp_current "$out/ooc.stamp" "$hash" "$out/summary.txt"; then
    echo "ooc $unit: inputs unchanged, result kept"
    cat "$out/summary.txt"
    ! grep -q 'FAIL' "$out/summary.txt"
    exit
fi
rm -f "$out/ooc.stamp"

echo "ooc $unit: synthesis"
yosys -q -l "$out/synth.log" -p "
    read_slang $datdir/ecp5/cells_bb.v $sources -I rtl/dsp --top $unit;
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json;
    tee -q -o $out/stat.txt stat" > /dev/null

# Known clock nets get 4/3 of their own frequency, any other clock gets 164 MHz
echo "ooc $unit: nextpnr-ecp5 --out-of-context, clocks at 4/3"
status=0
CLOCK_SCALE=$scale nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$unit.json" --out-of-context \
    --pre-pack flow/clocks.py --freq "$frequency" --report "$out/report.json" --log "$out/pnr.log" --quiet || status=$?

report_status=0
python3 flow/report.py --log "$out/pnr.log" --report "$out/report.json" \
    --title "unit $unit, out of context, clocks at 4/3, nextpnr exit $status" \
    > "$out/summary.txt" || report_status=$?
cat "$out/summary.txt"

echo "$hash" > "$out/ooc.stamp"
[ "$status" -eq 0 ] && [ "$report_status" -eq 0 ]
