#!/usr/bin/env bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mktemp -d)"
trap 'rm -rf "$build"' EXIT

for tool in verilator python3; do
    command -v "$tool" >/dev/null || { echo "$tool is not installed"; exit 1; }
done

# the top bench on the design's own file list, with the kit cell and macro models from sim/
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/designs/goldfinch.json")
[ "${#sources[@]}" -gt 1 ] || { echo "port FAILED: no file list in designs/goldfinch.json"; exit 1; }

cd "$root"
if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint \
        -Wno-style --top-module goldfinch_tb -Mdir "$build/obj" sim/*.sv "${sources[@]}" >"$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "port FAILED: build"
    exit 1
fi

# every frame after the first follows one idle cycle, which starts a drain; the in_sof offered in
# the next cycle must wait with in_ready low, not be taken and then held inside its frame
log="$build/drain.log"
timeout 300 "$build/obj/Vgoldfinch_tb" +test=targets +valid_gap=0 +drain_gap +strict_drain >"$log" 2>&1
status=$?
grep -v "^-\|^$\|^SIGNOFF" "$log" | tail -3
if [ "$status" -eq 0 ] && [ "$(grep -v '^-\|^$\|^SIGNOFF' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "port_drain passed"
else
    echo "port_drain FAILED"
    exit 1
fi
