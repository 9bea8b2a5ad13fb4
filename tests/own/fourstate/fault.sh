#!/usr/bin/env bash
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
log="$root/build/own/faults/fourstate.log"
mkdir -p "$(dirname "$log")"

# rpt_valid's flop without its reset must be seen as unknown after reset
OWN_OUT="$root/build/own/faults/fourstate" bash "$root/scripts/own/fourstate.sh" \
    "$root/tests/cases/own_faults/fourstate/report_fifo.sv" >"$log" 2>&1
status=$?
cat "$log"
if [ "$status" -ne 0 ] && grep -q "^unknown: rpt_valid" "$log"; then
    echo "fourstate fault: failed as expected"
    exit 0
fi
echo "fourstate fault: the check did not fail on rpt_valid"
exit 1
