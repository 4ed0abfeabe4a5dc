#!/bin/bash
# RTL source list of txlc_top
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(ls rtl/common/*.sv rtl/link/*.sv rtl/dsp/*.sv rtl/ctrl/*.sv rtl/restore/*.sv rtl/adapt/*.sv rtl/capture/*.sv rtl/top/*.sv 2>/dev/null || true)

# Packages first, then every other file
printf '%s\n' $files | grep '_pkg\.sv$' || true
printf '%s\n' $files | grep -v '_pkg\.sv$' || true

# Add the primitive models for simulation
if [ "${1:-}" = "sim" ]; then
    ls rtl/sim/ecp5/*.v
fi
