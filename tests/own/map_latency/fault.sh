#!/usr/bin/env bash
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
log="$root/build/own/faults/map_latency.log"
mkdir -p "$(dirname "$log")"

# one more register on bank 3's return must show as a second latency
OWN_OUT="$root/build/own/faults/map_latency" bash "$root/scripts/own/map_latency.sh" \
    "$root/tests/cases/own_faults/map_latency/map_xbar.sv" >"$log" 2>&1
status=$?
cat "$log"
if [ "$status" -ne 0 ] && grep -q "^finding: the 16 pairs have [2-9] different latencies" "$log"; then
    echo "map_latency fault: failed as expected"
    exit 0
fi
echo "map_latency fault: the check did not find a second latency"
exit 1
