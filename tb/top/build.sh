#!/usr/bin/env bash
# Build the top-level testbench of one variant, again only when an input changes
set -euo pipefail

variant=${1:?variant A, B or selftest}
out=${2:-build/tb_top}/$variant
model_lib=${MODEL_LIB:-build/model/libtxlc_bitexact.a}
adapt_lib=${ADAPT_LIB:-build/model/adapt/libtxlc_adapt.a}
jobs=${TB_TOP_JOBS:-2}
mkdir -p "$out"

if [ ! -f "$model_lib" ]; then
    echo "tb-top-build: $model_lib is missing, run make model-bitexact" >&2
    exit 1
fi
if [ ! -f "$adapt_lib" ]; then
    echo "tb-top-build: $adapt_lib is missing, run make model-adapt" >&2
    exit 1
fi

# Pick the sources
tb_files=(tb/top/tb_pkg.sv tb/top/tb_closed_pkg.sv tb/top/tb_asic_link.sv tb/top/tb_fe_receiver.sv tb/top/tb_host_spi.sv)
dpi_files=(tb/top/tb_closed_loop.cpp)
pin_models=(tb/unit/capture/sdram_model.sv tb/unit/restore/restore_dac_model.sv)
flags=(--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
       -Itb/top -Irtl/dsp -CFLAGS -O1 -CFLAGS -std=c++17
       -CFLAGS "-I$(realpath model/analog/include) -I$(realpath model/bitexact/include) -I$(realpath model/adapt/include)"
       --x-assign fast --x-initial fast)

# Add line coverage when asked
if [ "${TB_TOP_COVERAGE:-0}" = 1 ]; then
    flags+=(--coverage-line)
fi
case "$variant" in
    A|B)
        value=0; [ "$variant" = B ] && value=1
        flow/sources.sh sim > "$out/rtl_files.txt"
        mapfile -t rtl_files < "$out/rtl_files.txt"
        clocking=$(sed -n 's/^[[:space:]]*txlc_clocking[[:space:]]\+\([A-Za-z_0-9]\+\)[[:space:]]*(.*/\1/p' rtl/top/txlc_top.sv | head -1)
        [ -n "$clocking" ] && flags+=(+define+TB_CLOCKING=tb_top.dut.$clocking)
        sources=("${tb_files[@]}" "${pin_models[@]}" tb/top/tb_top.sv "${rtl_files[@]}")
        flags+=(--top-module tb_top -GVARIANT=$value)
        includes=(tb/top/tb_tests.svh tb/top/tb_closed_loop.svh tb/top/tb_probes.svh tb/top/tb_pins.svh tb/top/tb_regs.svh rtl/dsp/*.svh)
        ;;
    selftest)
        sources=("${tb_files[@]}" tb/top/tb_selftest.sv)
        flags+=(--top-module tb_selftest)
        includes=()
        ;;
    *)
        echo "tb-top-build: unknown variant $variant" >&2
        exit 1
        ;;
esac

# Hash every input, the tool and the flags
sum=$( { verilator --version; printf '%s\n' "${flags[@]}" "${sources[@]}";
         cat "${sources[@]}" "${includes[@]}" "${dpi_files[@]}" "$model_lib" "$adapt_lib" tb/top/build.sh; } | sha256sum | cut -d' ' -f1)
if [ -x "$out/Vtb" ] && [ -f "$out/inputs.sha256" ] && [ "$(cat "$out/inputs.sha256")" = "$sum" ]; then
    echo "tb-top-build $variant: inputs unchanged, $out/Vtb kept"
    exit 0
fi
rm -rf "$out/inputs.sha256" "$out/obj" "$out/Vtb"

echo "tb-top-build $variant: verilating ${#sources[@]} files"
start=$(date +%s)
verilator "${flags[@]}" -j "$jobs" --Mdir "$out/obj" -o ../Vtb \
    "${sources[@]}" "${dpi_files[@]}" "$(realpath "$adapt_lib")" "$(realpath "$model_lib")" > "$out/verilator.log" 2>&1 || {
    grep -E "%Error|error:" "$out/verilator.log" | head -30
    echo "tb-top-build $variant: failed, see $out/verilator.log" >&2
    exit 1
}
grep -c "%Warning" "$out/verilator.log" | xargs -I{} echo "tb-top-build $variant: {} warnings in $out/verilator.log"
echo "$sum" > "$out/inputs.sha256"
echo "tb-top-build $variant: done in $(( $(date +%s) - start )) s"
