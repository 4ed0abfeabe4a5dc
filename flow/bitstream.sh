#!/bin/bash
# Bitstream of one routed run
set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:?usage: bitstream.sh RUN_FOLDER}
config=$run/txlc_top.config
[ -f "$config" ] || { echo "bitstream: $config missing, run flow/pnr.sh first" >&2; exit 1; }
command -v ecppack > /dev/null || { echo "bitstream: ecppack missing" >&2; exit 1; }
rm -f "$run/txlc_top.bit"

# Pack the routed configuration
echo "bitstream: ecppack --compress $config"
ecppack --compress "$config" "$run/txlc_top.bit"

# Refuse an empty result
bytes=$(stat -c %s "$run/txlc_top.bit" 2>/dev/null || echo 0)
[ "$bytes" -gt 0 ] || { echo "bitstream: no bitstream written for $run" >&2; exit 1; }
echo "bitstream: $run/txlc_top.bit, $bytes bytes"
