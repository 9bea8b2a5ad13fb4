#!/usr/bin/env bash
# usage: scripts/own/map_latency.sh [replacement.sv ...]
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${OWN_OUT:-$root/build/own/map_latency}"

fail() {
    echo "map_latency: $*"
    echo "MAP LATENCY FAIL"
    exit 1
}

command -v python3 >/dev/null || fail "python3 is not installed"
source "$root/scripts/own/icarus.sh"
icarus_tools

rm -rf "$out"
mkdir -p "$out"
copy_rtl "$out/rtl" "$@"
run_icarus "MAP LATENCY" map_latency_tb "$root/tests/own/map_latency/map_latency_tb.sv" 600
