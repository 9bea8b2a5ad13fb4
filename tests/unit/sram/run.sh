#!/usr/bin/env bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$(mktemp -d)"
trap 'rm -rf "$build"' EXIT

command -v iverilog >/dev/null || { echo "iverilog is not installed"; exit 1; }
command -v vvp >/dev/null || { echo "vvp is not installed"; exit 1; }

iverilog -g2012 -o "$build/sram.vvp" "$here/tb_sram.sv" \
    "$root/sim/fakeram_256x64.sv" "$root/sim/fakeregfile_64x64.sv" "$root/sim/fakeregfile_32x46.sv"
vvp -n "$build/sram.vvp" | tee "$build/sram.log"
grep -q "sram model test passed" "$build/sram.log"
