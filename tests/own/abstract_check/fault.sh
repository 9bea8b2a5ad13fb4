#!/usr/bin/env bash
# usage: tests/own/abstract_check/fault.sh [LEVEL], the routed tile by default
# OWN_LEF and OWN_DATABASE name other inputs.
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
level="${1:-bank_tile}"
lef="${OWN_LEF:-$root/build/route/$level/$level.lef}"
database="${OWN_DATABASE:-$root/build/route/$level/final.odb}"
faults="${OWN_OUT:-$root/build/own/faults/abstract_check}"
mkdir -p "$faults"

for file in "$lef" "$database"; do
    if [ ! -f "$file" ]; then
        echo "abstract_check fault: no input $file"
        exit 1
    fi
done

check() {
    local name="$1" faulty="$2"
    OWN_LEF="$faulty" OWN_DATABASE="$database" OWN_OUT="$faults/$name" \
        bash "$root/scripts/own/abstract_check.sh" "$level" >"$faults/$name.log" 2>&1
}

# The faults are made from the routed abstract, which may fail the check
# already, so each one must add findings to the count of the unchanged
# abstract or stop the check with its own message.
check base "$lef"
base_status=$?
base="$(sed -n 's/^findings: //p' "$faults/base.log")"
if [ -z "$base" ]; then
    tail -5 "$faults/base.log"
    echo "abstract_check fault: the unchanged abstract gave no finding count"
    exit 1
fi
echo "abstract_check fault: the unchanged abstract has $base findings (exit $base_status)"

# fault and the line it must give
expected=(
    "pin|^finding: pin .*: M[45] .* is no shape of the pin"
    "foreign|^finding: pin .*: M[45] .* off its net"
    "stray|^finding: pin .*: M[45] .* off its net"
    "obs|^finding: .*: M4 .* um2 uncovered"
    "reserved|^finding: line [0-9]*: M6 .* on the track at"
    "unparsed|cannot read line [0-9]* of .*POLYGON"
    "missing|no abstract"
)

failed=0
for entry in "${expected[@]}"; do
    fault="${entry%%|*}"
    pattern="${entry#*|}"
    faulty="$faults/$fault.lef"
    rm -f "$faulty"
    if [ "$fault" != missing ] && ! python3 "$root/tests/own/abstract_check/make_fault.py" "$fault" "$lef" "$faulty" \
            >"$faults/$fault.make.log" 2>&1; then
        cat "$faults/$fault.make.log"
        echo "abstract_check fault $fault: the faulty abstract was not written"
        failed=$((failed + 1))
        continue
    fi
    check "$fault" "$faulty"
    status=$?
    count="$(sed -n 's/^findings: //p' "$faults/$fault.log")"
    rm -f "$faulty"
    if [ "$status" -ne 0 ] && grep -q "^ABSTRACT CHECK FAIL" "$faults/$fault.log" && grep -m 1 "$pattern" "$faults/$fault.log" \
            && { [ -z "$count" ] || [ "$count" -gt "$base" ]; }; then
        echo "abstract_check fault $fault: failed as expected"
        continue
    fi
    tail -5 "$faults/$fault.log"
    echo "abstract_check fault $fault: wrong result (exit $status, ${count:-no} findings against $base)"
    failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
