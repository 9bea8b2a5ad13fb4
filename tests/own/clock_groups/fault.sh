#!/usr/bin/env bash
# usage: tests/own/clock_groups/fault.sh
# The faults are made on the routed transform. BUILD_ROUTE moves the routed
# levels as for the check.
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/own/clock_groups"
route="${BUILD_ROUTE:-$root/build/route}"
faults="${OWN_OUT:-$root/build/own/faults/clock_groups}"
level=range_xform
rm -rf "$faults"
mkdir -p "$faults"

for file in "$route/$level/final.odb" "$route/$level/${level}_SS.spef" "$route/$level/${level}_FF.spef" \
        "$route/bank_tile/bank_tile_FF.spef"; do
    if [ ! -s "$file" ]; then
        echo "clock_groups fault: no input $file"
        exit 1
    fi
done

# the unchanged level names its farthest port register
BUILD_ROUTE="$route" OWN_OUT="$faults/unchanged" bash "$root/scripts/own/clock_groups.sh" "$level" \
    >"$faults/unchanged.log" 2>&1
register="$(sed -n 's/^    farthest //p' "$faults/unchanged.log" | head -n 1)"
if [ -z "$register" ]; then
    tail -5 "$faults/unchanged.log"
    echo "clock_groups fault: the unchanged $level names no port register"
    exit 1
fi
echo "port register for the late clock: $register"

# routed folders with a part missing or swapped
# The check empties its own output folder, so these lie apart from it.
for folder in missing foreign; do
    mkdir -p "$faults/route_$folder/$level"
    ln -s "$route/$level/final.odb" "$faults/route_$folder/$level/final.odb"
    ln -s "$route/$level/${level}_SS.spef" "$faults/route_$folder/$level/${level}_SS.spef"
done
ln -s "$route/bank_tile/bank_tile_FF.spef" "$faults/route_foreign/$level/${level}_FF.spef"

# constraints with a fault added
sdc="$root/constraints/$level.func.sdc"
escaped="$(printf '%s' "$register" | sed 's/[][]/\\&/g')"
{ cat "$sdc"; sed "s|REGISTER|$escaped|" "$here/late_register.sdc"; } >"$faults/late_register.sdc"
{ cat "$sdc" "$here/late_sram.sdc"; } >"$faults/late_sram.sdc"
{ cat "$sdc" "$here/unclocked_sram.sdc"; } >"$faults/unclocked_sram.sdc"

# fault, its routed folder, its constraints and the finding it must give
expected=(
    "missing|$faults/route_missing|$sdc|^clock_groups: missing input: SPEF at FF"
    "foreign|$faults/route_foreign|$sdc|^finding: read_spef .*range_xform_FF.spef gave [0-9]* warnings"
    "late_register|$route|$faults/late_register.sdc|^finding: core_clk port registers up to .* ($escaped the farthest)"
    "late_sram|$route|$faults/late_sram.sdc|^finding: core_clk SRAM clock pins .* behind the other registers"
    "unclocked_sram|$route|$faults/unclocked_sram.sdc|^finding: SRAM .* has no clocked clock pin"
)

failed=0
for entry in "${expected[@]}"; do
    IFS='|' read -r fault folder constraints pattern <<<"$entry"
    log="$faults/$fault.log"
    start=$SECONDS
    BUILD_ROUTE="$folder" CLOCK_GROUPS_SDC="$constraints" OWN_OUT="$faults/$fault" \
        bash "$root/scripts/own/clock_groups.sh" "$level" >"$log" 2>&1
    status=$?
    grep "^finding:\|^clock_groups:" "$log" | cut -c 1-200
    if [ "$status" -ne 0 ] && grep -q "$pattern" "$log" && [ "$(tail -n 1 "$log")" = "CLOCK GROUPS FAIL" ]; then
        echo "clock_groups fault $fault: failed as expected ($((SECONDS - start)) s)"
    else
        tail -5 "$log"
        echo "clock_groups fault $fault: the check did not give the expected finding"
        failed=$((failed + 1))
    fi
done
[ "$failed" -eq 0 ]
