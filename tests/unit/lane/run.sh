#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mktemp -d)"
trap 'rm -rf "$build"' EXIT

command -v iverilog >/dev/null || { echo "iverilog is not installed"; exit 1; }
command -v vvp >/dev/null || { echo "vvp is not installed"; exit 1; }

sources=(
    "$here/tb_lane.sv"
    "$root/rtl/tile/cfar_lane.sv"
    "$root/rtl/tile/os_window.sv"
    "$root/rtl/tile/rank_select.sv"
    "$root/rtl/tile/map_buffer.sv"
    "$root/rtl/common/sram_sp_256x64.sv"
    "$root/sim/fakeram_256x64.sv"
)

# the three windows simulate side by side, about four minutes each
windows=(12 16 24)
pids=()
for window in "${windows[@]}"; do
    iverilog -g2012 -P "tb_lane.CFAR_WINDOW=$window" -o "$build/lane_w$window.vvp" "${sources[@]}" \
        >"$build/lane_w$window.build.log" 2>&1 \
        && vvp -n "$build/lane_w$window.vvp" "+case=$root/tests/cases/lane_w$window" >"$build/lane_w$window.log" 2>&1 &
    pids+=($!)
done

failed=0
for index in "${!windows[@]}"; do
    window="${windows[index]}"
    log="$build/lane_w$window.log"
    status=0
    wait "${pids[index]}" || status=$?
    cat "$build/lane_w$window.build.log"
    if [ "$status" -eq 0 ] && grep -q "lane test at CFAR_WINDOW $window passed" "$log"; then
        grep "^lane [0-3]:" "$log" || true
        echo "lane_w$window passed"
    else
        grep -v "^WARNING" "$log" 2>/dev/null | tail -20 || true
        echo "lane_w$window FAILED"
        failed=$((failed + 1))
    fi
done

exit "$failed"
