#!/usr/bin/env bash
# usage: tests/own/top_routing/fault.sh [DATABASE], OWN_DATABASE or the routed top by default
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
database="${1:-${OWN_DATABASE:-$root/build/route/goldfinch/final.odb}}"
faults="$root/build/own/faults/top_routing"
mkdir -p "$faults"

if [ ! -f "$database" ]; then
    echo "top_routing fault: no database $database"
    exit 1
fi

# The faults are drawn into copies of the routed top, which may fail the
# check already, so each one must add exactly its own findings to the count
# of the unchanged database.
OWN_OUT="$faults/base" bash "$root/scripts/own/top_routing.sh" "$database" >"$faults/base.log" 2>&1
base_status=$?
base="$(sed -n 's/^violations: //p' "$faults/base.log")"
if [ -z "$base" ]; then
    tail -5 "$faults/base.log"
    echo "top_routing fault: the unchanged database gave no violation count"
    exit 1
fi
echo "top_routing fault: the unchanged database has $base violations"

# fault, findings it adds and the finding it must give
expected=(
    "m5|1|^finding: net fault_m5: M5 wire at .* over u_tile0$"
    "track|1|^finding: net fault_track: M6 wire at .* off the reserved tracks over u_tile2$"
    "wide|1|^finding: net fault_wide: M6 patch at .* off the reserved tracks over u_tile1$"
    "via|2|^finding: net fault_via: via VIA56 at .* over u_xform$"
    "supply|1|^finding: special net VDD: via VIA67 at .* lands on no VDD pin under a VDD M7 strap over u_tile3$"
    "strap|1|^finding: special net fault_strap: M6 shape at .* over u_tile1$"
    "legal|0|fault_legal"
)

failed=0
for entry in "${expected[@]}"; do
    IFS='|' read -r fault added pattern <<<"$entry"
    log="$faults/$fault.log"
    listing="$faults/$fault/top_routing.findings"
    if ! OWN_DATABASE="$database" OWN_FAULT="$fault" OWN_FAULT_OUT="$faults/$fault.odb" \
            timeout 600 openroad -python -exit "$root/tests/own/top_routing/make_fault.py" \
            >"$faults/$fault.make.log" 2>&1 || [ ! -f "$faults/$fault.odb" ]; then
        tail -5 "$faults/$fault.make.log"
        echo "top_routing fault $fault: the faulty database was not written"
        failed=$((failed + 1))
        continue
    fi
    OWN_OUT="$faults/$fault" bash "$root/scripts/own/top_routing.sh" "$faults/$fault.odb" >"$log" 2>&1
    status=$?
    rm -f "$faults/$fault.odb"
    count="$(sed -n 's/^violations: //p' "$log")"
    if [ "$added" -eq 0 ]; then
        # a legal route adds nothing and changes no verdict
        if [ "$status" -eq "$base_status" ] && [ "$count" = "$base" ] && ! grep -q "$pattern" "$listing" 2>/dev/null; then
            echo "top_routing fault $fault: no finding, as it must"
            continue
        fi
    elif [ "$status" -ne 0 ] && [ "$count" = "$((base + added))" ] && grep -m 1 "$pattern" "$listing" 2>/dev/null; then
        echo "top_routing fault $fault: failed as expected"
        continue
    fi
    tail -5 "$log"
    echo "top_routing fault $fault: wrong result (exit $status, $count violations against $base + $added)"
    failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
