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

failed=0
for window in 12 16 24; do
    case_dir="$root/tests/cases/lane_w$window"
    log="$build/lane_w$window.log"
    if iverilog -g2012 -P "tb_lane.CFAR_WINDOW=$window" -o "$build/lane_w$window.vvp" "${sources[@]}" \
        && vvp -n "$build/lane_w$window.vvp" "+case=$case_dir" >"$log" 2>&1 \
        && grep -q "lane test at CFAR_WINDOW $window passed" "$log"; then
        grep "^lane [0-3]:" "$log" || true
        echo "lane_w$window passed"
    else
        grep -v "^WARNING" "$log" 2>/dev/null | tail -20 || true
        echo "lane_w$window FAILED"
        failed=$((failed + 1))
    fi
done

exit "$failed"
