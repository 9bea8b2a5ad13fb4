#!/usr/bin/env bash
# usage: scripts/own/top_routing.sh [DATABASE], OWN_DATABASE or the routed top by default
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"

fail() {
    echo "top_routing: $*"
    echo "TOP ROUTING FAIL"
    exit 1
}

database="${1:-${OWN_DATABASE:-$root/build/route/goldfinch/final.odb}}"
out="${OWN_OUT:-$root/build/own/goldfinch}"
command -v openroad >/dev/null || fail "openroad is not installed"
[ -f "$database" ] || fail "no database $database"
partitions="$(sed -n 's/^PARTITIONS_goldfinch *= *//p' "$root/flow/flow.mk")"
[ -n "$partitions" ] || fail "flow/flow.mk names no partitions of goldfinch"
mkdir -p "$out"

log="$out/top_routing.log"
rm -f "$out/top_routing.findings"
OWN_DATABASE="$database" OWN_PARTITIONS="$partitions" OWN_FINDINGS="$out/top_routing.findings" timeout 900 \
    openroad -python -exit "$root/scripts/own/top_routing.py" >"$log" 2>&1
status=$?
grep -v "^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program\|\[WARNING ORD-0039\]" "$log"
[ "$status" -eq 124 ] && fail "time-out after 900 s"
verdict="$(grep "^TOP ROUTING " "$log" | tail -n 1)"
[ "$status" -eq 0 ] && [ "$verdict" = "TOP ROUTING PASS" ] && exit 0
[ "$verdict" = "TOP ROUTING FAIL" ] || fail "openroad exited with $status and no verdict"
exit 1
