#!/usr/bin/env bash
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
faults="$root/build/own/faults/vt_scan"
database="$root/build/bank_tile/placed.odb"
mkdir -p "$faults"

if [ ! -f "$database" ]; then
    echo "vt_scan fault: no database $database"
    exit 1
fi

# fault and the finding it must give
expected=(
    "slvt|^finding: SLVT is"
    "broken|^finding: chain 3 broken after"
    "long|^finding: chain 0 holds [0-9]* flops, more than 400"
    "clock|^finding: chain 5 mixes clocks"
    "sync|^finding: chain 2 ends on the synchronizer first stage"
    "namesake|^finding: net scan_out\[3\] is not on port scan_out\[3\]"
)

failed=0
for entry in "${expected[@]}"; do
    fault="${entry%%|*}"
    pattern="${entry#*|}"
    log="$faults/$fault.log"
    if ! OWN_DATABASE="$database" OWN_FAULT="$fault" OWN_FAULT_OUT="$faults/$fault.odb" \
            timeout 600 openroad -exit -no_init -threads 4 \
            "$root/tests/cases/own_faults/vt_scan/make_fault.tcl" >"$faults/$fault.make.log" 2>&1 \
            || [ ! -f "$faults/$fault.odb" ]; then
        tail -5 "$faults/$fault.make.log"
        echo "vt_scan fault $fault: the faulty database was not written"
        failed=$((failed + 1))
        continue
    fi
    OWN_OUT="$faults/$fault" bash "$root/scripts/own/vt_scan.sh" bank_tile "$faults/$fault.odb" >"$log" 2>&1
    status=$?
    grep "^finding:" "$log"
    if [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
        echo "vt_scan fault $fault: failed as expected"
    else
        tail -5 "$log"
        echo "vt_scan fault $fault: the check did not give the expected finding"
        failed=$((failed + 1))
    fi
    rm -f "$faults/$fault.odb"
done
[ "$failed" -eq 0 ]
