#!/bin/bash
# Restore domain smoke test against planted faults
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${BUILD:-build/restore}/break
sources="$*"
[ -n "$sources" ] || { echo "smoke_break: no source list given" >&2; exit 2; }

# Name, file, sed expression
faults=(
    "clamp_doubled|restore_dac_frame.sv|s/bound = \$signed({4'd0, limit_held})/bound = \$signed({3'd0, limit_held, 1'b0})/"
    "descending_order|restore_dac_frame.sv|s/for (int j = 7; j >= 0; j--)/for (int j = 0; j < 8; j++)/"
    "long_frame|restore_dac_frame.sv|s/FRAME_CYCLES = 52/FRAME_CYCLES = 54/"
    "good_kept_in_restore|restore_dac_master.sv|s/good_take \&\& state != RESTORE \&\& !restore_start/good_take/"
    "no_clock_rule|restore_domain.sv|s/(restore_take\[d\] || dp_clock_stopped)/restore_take[d]/"
    "late_ramp_start|restore_dac_master.sv|s/assign restore_active = state == RESTORE || (restore_start \&\& !run_take);/assign restore_active = state == RESTORE;/"
    "update_taken_before_load|restore_dac_master.sv|s/if (dp_down \&\& state == RUN) begin/if (1'b0) begin/"
)

missed=0
for fault in "${faults[@]}"; do
    IFS='|' read -r name file edit <<< "$fault"
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/restore/*.sv "$dir/"
    sed -i "$edit" "$dir/$file"

    # A fault that no longer matches its line is a miss, never a pass
    if cmp -s "rtl/restore/$file" "$dir/$file"; then
        echo "smoke_break: $name did not change $file, MISSED"
        missed=$((missed + 1))
        continue
    fi

    planted=$(echo "$sources" | sed "s|rtl/restore/|$dir/|g")
    echo "smoke_break: $name planted in $file"
    if iverilog -g2012 -s smoke_restore -o "$dir/smoke.vvp" $planted tb/unit/restore/smoke_restore.sv \
            > "$dir/build.log" 2>&1 \
        && vvp -n "$dir/smoke.vvp" > "$dir/smoke.log" 2>&1 \
        && grep -q '^smoke: PASS' "$dir/smoke.log"; then
        echo "smoke_break: $name MISSED"
        missed=$((missed + 1))
    else
        echo "smoke_break: $name caught, $(grep -m1 -hE 'ERROR|FAIL|error' "$dir/smoke.log" "$dir/build.log" 2>/dev/null | head -1)"
    fi
done

if [ "$missed" -eq 0 ]; then
    echo "smoke_break: PASS, ${#faults[@]} faults caught"
else
    echo "smoke_break: FAIL, $missed of ${#faults[@]} faults missed"
    exit 1
fi
