#!/usr/bin/env bash
# usage: scripts/own/fourstate.sh [replacement.sv ...]
# A replacement takes the place of the RTL file of the same name, in a copy.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${OWN_OUT:-$root/build/own/fourstate}"
bench="$root/tests/own/fourstate/fourstate_tb.sv"

fail() {
    echo "fourstate: $*"
    echo "FOURSTATE FAIL"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for replacement in "$@"; do
    [ -f "$replacement" ] || fail "no file $replacement"
done

rm -rf "$out"
mkdir -p "$out/rtl"

# rtl copy in the order of the design's file list
files="$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/goldfinch.json")" || fail "cannot read designs/goldfinch.json"
sources=()
while read -r file; do
    [ -f "$root/$file" ] || fail "no file $file"
    copy="$out/rtl/$(basename "$file")"
    cp "$root/$file" "$copy"
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            cp "$replacement" "$copy"
            echo "fourstate: $file replaced by $replacement"
        fi
    done
    sources+=("$copy")
done <<<"$files"

# Icarus 13 rejects a conditional between two enum literals without a cast,
# so the copy gets a cast of the same type; the logic is unchanged.
skid="$out/rtl/ingress_skid.sv"
if grep -q "state_next = start ? FRAME : DRAIN;" "$skid"; then
    sed -i "s/state_next = start ? FRAME : DRAIN;/state_next = state_t'(start ? FRAME : DRAIN);/" "$skid"
    echo "fourstate: note: cast added in the copy of ingress_skid.sv for Icarus"
fi

models=("$root/sim/ICGx1_ASAP7_75t_L.sv" "$root/sim/fakeram_256x64.sv" \
        "$root/sim/fakeregfile_64x64.sv" "$root/sim/fakeregfile_32x46.sv")
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "no model $model"
done

# build and run
if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
        "${models[@]}" "${sources[@]}" "$bench" >"$out/build.log" 2>&1; then
    grep -v "sorry: constant selects\|cannot be synthesized" "$out/build.log" | head -20
    fail "the testbench does not build (see $out/build.log)"
fi

timeout 300 vvp -n "$out/fourstate.vvp" >"$out/run.log" 2>&1
status=$?
grep -v "finish called" "$out/run.log" | tail -45
[ "$status" -eq 124 ] && fail "time-out after 300 s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "^ERROR\|FOURSTATE FAIL" "$out/run.log" && fail "unknown control state or an assertion failed"
[ "$(grep "^FOURSTATE" "$out/run.log" | tail -n 1)" = "FOURSTATE PASS" ] || fail "the run gave no pass line"
