#!/usr/bin/env bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
rtl="${ECO_RTL:-$root/build/eco/src/rtl}"
build="$(mktemp -d)"
trap 'rm -rf "$build"' EXIT

command -v verilator >/dev/null || { echo "verilator is not installed"; exit 1; }

if [ ! -d "$rtl" ]; then
    echo "counter_clear FAILED: $rtl is missing (make eco-sources writes it)"
    exit 1
fi

# the bench wires the counter reset itself, so it must match the patched top
if ! grep -q "assign counter_rst = core_rst || count_clear;" "$rtl/top/goldfinch.sv" ||
        ! grep -q "\.rst *(counter_rst)" "$rtl/top/goldfinch.sv"; then
    echo "counter_clear FAILED: $rtl/top/goldfinch.sv no longer drives the counter reset as the bench does"
    exit 1
fi

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_counter_clear \
        -Mdir "$build/obj" "$rtl/common/sync_2ff.sv" "$rtl/top/word_sync.sv" "$rtl/top/cfg_sync.sv" \
        "$rtl/top/core_counters.sv" "$here/tb_counter_clear.sv" >"$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "counter_clear FAILED: build"
    exit 1
fi

log="$build/run.log"
timeout 600 "$build/obj/Vtb_counter_clear" >"$log" 2>&1
status=$?
grep -v "^-" "$log" | head -25
if [ "$status" -eq 0 ] && grep -q "^PASS tb_counter_clear" "$log" && ! grep -q "^FAIL\|%Error" "$log"; then
    echo "counter_clear passed"
else
    echo "counter_clear FAILED"
    exit 1
fi
