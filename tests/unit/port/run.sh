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

# boundary: in_ready must fall in the cycle after a frame's last sample when the next frame is held
# at its boundary, so no sample of the held frame passes the port
# held_config: frame 5's configuration is written once frame 4's in_sof has been accepted, which
# must not reach frame 4, however long frame 4 is held
failed=0
for name in boundary held_config; do
    plusargs=(+test=stall)
    [ "$name" = boundary ] && plusargs+=(+strict_boundary)
    [ "$name" = held_config ] && plusargs+=(+case=held_config)
    log="$build/$name.log"
    timeout 300 "$build/obj/Vgoldfinch_tb" "${plusargs[@]}" >"$log" 2>&1
    status=$?
    grep -v "^-\|^$\|^SIGNOFF" "$log" | tail -3
    if [ "$status" -eq 0 ] && [ "$(grep -v '^-\|^$\|^SIGNOFF' "$log" | tail -1)" = "BENCH PASS" ]; then
        echo "port_$name passed"
    else
        echo "port_$name FAILED"
        failed=$((failed + 1))
    fi
done
exit "$failed"
