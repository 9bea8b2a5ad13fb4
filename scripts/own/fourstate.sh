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

command -v python3 >/dev/null || fail "python3 is not installed"
source "$root/scripts/own/icarus.sh"
icarus_tools

rm -rf "$out"
mkdir -p "$out"
copy_rtl "$out/rtl" "$@"
run_icarus FOURSTATE fourstate_tb "$root/tests/own/fourstate/fourstate_tb.sv" 300
