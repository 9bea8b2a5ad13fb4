#!/usr/bin/env bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mktemp -d)"
trap 'rm -rf "$build"' EXIT

command -v verilator >/dev/null || { echo "verilator is not installed"; exit 1; }

word_sync="${WORD_SYNC:-$root/rtl/top/word_sync.sv}"

if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_word_sync \
        -Mdir "$build/obj" "$root/rtl/common/sync_2ff.sv" "$word_sync" "$here/tb_word_sync.sv" \
        >"$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "crossing FAILED: build"
    exit 1
fi

# words: whole words only, sink changes only on a take, transfers resume
# delivery: also no word counted as delivered before the sink took it, with source resets alone
failed=0
for name in words delivery; do
    plusargs=()
    [ "$name" = delivery ] && plusargs=(+delivery)
    log="$build/$name.log"
    timeout 600 "$build/obj/Vtb_word_sync" "${plusargs[@]}" >"$log" 2>&1
    status=$?
    grep -v "^-" "$log" | tail -10
    if [ "$status" -eq 0 ] && grep -q "^PASS tb_word_sync" "$log"; then
        echo "crossing_$name passed"
    else
        echo "crossing_$name FAILED"
        failed=$((failed + 1))
    fi
done
exit "$failed"
