#!/usr/bin/env bash
# usage: scripts/own/vt_scan.sh LEVEL [DATABASE]
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
level="${1:-}"

fail() {
    echo "vt_scan: $*"
    echo "VT SCAN FAIL"
    exit 1
}

[ -n "$level" ] || fail "no level given"
database="${2:-$root/build/$level/placed.odb}"
out="${OWN_OUT:-$root/build/own/$level}"
command -v openroad >/dev/null || fail "openroad is not installed"
[ -f "$database" ] || fail "no database $database"
mkdir -p "$out"

log="$out/vt_scan.log"
OWN_DATABASE="$database" timeout 900 openroad -exit -no_init -threads 4 "$root/scripts/own/vt_scan.tcl" \
    >"$log" 2>&1
status=$?
grep -v "^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program\|\[INFO ORD-0030\]" "$log"
[ "$status" -eq 124 ] && fail "time-out after 900 s"
[ "$status" -eq 0 ] || fail "openroad exited with $status"
grep -q "^\[ERROR\|^Error" "$log" && fail "openroad reported an error"
[ "$(grep "^VT SCAN " "$log" | tail -n 1)" = "VT SCAN PASS" ] || fail "the check did not pass"
