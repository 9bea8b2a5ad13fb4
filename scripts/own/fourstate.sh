#!/usr/bin/env bash
# usage: scripts/own/fourstate.sh [replacement.sv ...]
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${OWN_OUT:-$root/build/own/fourstate}"

fail() {
    echo "fourstate: $*"
    echo "FOURSTATE FAIL"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
source "$root/scripts/own/icarus_rtl.sh"

rm -rf "$out"
mkdir -p "$out"
copy_rtl "$out/rtl" "$@"
run_icarus FOURSTATE fourstate_tb "$root/tests/own/fourstate/fourstate_tb.sv" 300
