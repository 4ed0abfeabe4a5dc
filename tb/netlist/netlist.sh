#!/usr/bin/env bash
# Netlist of one variant for simulation, built with ADAPT=0
set -euo pipefail

variant=${1:?variant A or B}
out=${2:?output folder}
shift 2
build=${BUILD:-build}
mkdir -p "$out"

# Synthesize, or keep the netlist whose inputs are unchanged
ADAPT=0 BUILD=$build flow/synth.sh "$variant"

# Write the mapped netlist as Verilog under a name of its own, so it can sit beside the RTL
echo "netlist $variant: writing $out/txlc_top_netlist.v"
yosys -q -p "read_json $build/flow/$variant/txlc_top.json; rename txlc_top txlc_top_netlist;
             write_verilog -noattr $out/written.v"
python3 tb/netlist/prepare.py "$out/written.v" "$out/txlc_top_netlist.v" "$@"
