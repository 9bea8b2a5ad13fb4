#!/usr/bin/env bash
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
faults="$root/build/own/faults/scan_shift"
database="$root/build/bank_tile/placed.odb"
mkdir -p "$faults"

if [ ! -f "$database" ]; then
    echo "scan_shift fault: no database $database"
    exit 1
fi

# a flop with SE tied low must break the shift of chain 7 alone
if ! OWN_DATABASE="$database" OWN_FAULT_OUT="$faults/se_low.odb" timeout 600 \
        openroad -exit -no_init -threads 4 "$root/tests/cases/own_faults/scan_shift/make_fault.tcl" \
        >"$faults/make.log" 2>&1 || [ ! -f "$faults/se_low.odb" ]; then
    tail -5 "$faults/make.log"
    echo "scan_shift fault: the faulty database was not written"
    exit 1
fi
grep "tied low" "$faults/make.log"

log="$faults/se_low.log"
OWN_OUT="$faults/se_low" bash "$root/scripts/own/scan_shift.sh" bank_tile "$faults/se_low.odb" >"$log" 2>&1
status=$?
rm -f "$faults/se_low.odb"
cat "$log"
if [ "$status" -ne 0 ] && grep -q "^1 of 16 chains failed" "$log" && grep "^chain 7: " "$log" | grep -qv "pattern out after [0-9]* cycles, "; then
    echo "scan_shift fault: failed as expected"
    exit 0
fi
echo "scan_shift fault: the check did not fail on chain 7 alone"
exit 1
