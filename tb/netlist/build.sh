#!/usr/bin/env bash
# Build the netlist smoke test of one variant, again only when an input changes
set -euo pipefail

variant=${1:?variant A or B}
netlist=${2:?netlist written by tb/netlist/netlist.sh}
out=${3:?output folder}
model_lib=${MODEL_LIB:-build/model/libtxlc_bitexact.a}
adapt_lib=${ADAPT_LIB:-build/model/adapt/libtxlc_adapt.a}
jobs=${NETLIST_JOBS:-2}
mkdir -p "$out"

for library in "$model_lib" "$adapt_lib"; do
    if [ ! -f "$library" ]; then
        echo "netlist-build: $library is missing, run make model-bitexact model-adapt" >&2
        exit 1
    fi
done
case "$variant" in
    A) value=0 ;;
    B) value=1 ;;
    *) echo "netlist-build: unknown variant $variant" >&2; exit 1 ;;
esac

# Read the cell models in place from the Yosys data folder, all but its DP16KD blackbox
datdir=$(yosys-config --datdir)
cells=$datdir/ecp5
for file in "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$datdir/simcells.v"; do
    [ -f "$file" ] || { echo "netlist-build: $file is missing" >&2; exit 1; }
done

# Pick the sources
flow/sources.sh sim > "$out/rtl_files.txt"
mapfile -t rtl_files < "$out/rtl_files.txt"
tb_files=(tb/top/tb_pkg.sv tb/top/tb_closed_pkg.sv tb/top/tb_asic_link.sv tb/top/tb_fe_receiver.sv tb/top/tb_host_spi.sv
          tb/netlist/tb_netlist.sv)
cell_files=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$datdir/simcells.v" tb/netlist/ecp5/DP16KD.v tb/netlist/ecp5/MULT18X18D.v)
dpi_files=(tb/top/tb_closed_loop.cpp)
sources=("${tb_files[@]}" "${cell_files[@]}" "$netlist" "${rtl_files[@]}")
includes=(tb/top/tb_regs.svh rtl/dsp/*.svh)
flags=(--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN
       +define+NO_INCLUDES -Itb/top -Irtl/dsp "-I$cells" -CFLAGS -O1 -CFLAGS -std=c++17
       -CFLAGS "-I$(realpath model/analog/include) -I$(realpath model/bitexact/include) -I$(realpath model/adapt/include)"
       --x-assign fast --x-initial fast --top-module tb_netlist -GVARIANT=$value)

# Hash every input, the tool and the flags
sum=$( { verilator --version; printf '%s\n' "${flags[@]}" "${sources[@]}";
         cat "${sources[@]}" "${includes[@]}" "${dpi_files[@]}" "$model_lib" "$adapt_lib" tb/netlist/build.sh; } \
       | sha256sum | cut -d' ' -f1)
if [ -x "$out/Vtb" ] && [ -f "$out/inputs.sha256" ] && [ "$(cat "$out/inputs.sha256")" = "$sum" ]; then
    echo "netlist-build $variant: inputs unchanged, $out/Vtb kept"
    exit 0
fi
rm -rf "$out/inputs.sha256" "$out/obj" "$out/Vtb"

echo "netlist-build $variant: verilating the RTL and $netlist"
start=$(date +%s)
verilator "${flags[@]}" -j "$jobs" --Mdir "$out/obj" -o ../Vtb \
    "${sources[@]}" "${dpi_files[@]}" "$(realpath "$adapt_lib")" "$(realpath "$model_lib")" > "$out/verilator.log" 2>&1 || {
    grep -E "%Error|error:" "$out/verilator.log" | head -30
    echo "netlist-build $variant: failed, see $out/verilator.log" >&2
    exit 1
}
echo "$sum" > "$out/inputs.sha256"
echo "netlist-build $variant: done in $(( $(date +%s) - start )) s"
