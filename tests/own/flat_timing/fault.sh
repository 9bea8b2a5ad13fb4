#!/usr/bin/env bash
# usage: tests/own/flat_timing/fault.sh
# The faults are made on a stand-in top and transform, written from their
# placed databases, around the routed tile.
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
faults="$root/build/own/faults/flat_timing"
standin="$faults/standin"
tile="${FLAT_FAULT_TILE_DIR:-$root/build/route/bank_tile}"
top_database="${FLAT_FAULT_TOP_DB:-$root/build/goldfinch/placed.odb}"
xform_database="${FLAT_FAULT_XFORM_DB:-$root/build/range_xform/placed.odb}"
rm -rf "$faults"
mkdir -p "$standin"

for file in "$top_database" "$xform_database" "$tile/bank_tile.v" "$tile/bank_tile_SS.spef"; do
    if [ ! -s "$file" ]; then
        echo "flat_timing fault: no input $file"
        exit 1
    fi
done

# stand-in netlists and parasitics
flow_value() {
    printf 'flat-print-value: ; @echo $(%s)\n' "$1" |
        make --no-print-directory -s -C "$root" -f Makefile -f - flat-print-value
}
libs="$(flow_value LIBS_SS) $(flow_value REPAIR_LIBS_SS)"
for macro in $(flow_value MACROS_goldfinch) $(flow_value MACROS_range_xform); do
    libs+=" $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
done
for level in goldfinch range_xform; do
    database="$top_database"
    [ "$level" = range_xform ] && database="$xform_database"
    if ! OWN_NAME="$level" OWN_OUT="$standin" OWN_DATABASE="$database" OWN_LIBS="$libs" \
            timeout 900 openroad -exit -no_init -threads 4 \
            "$root/tests/cases/own_faults/flat_timing/make_standin.tcl" >"$standin/$level.log" 2>&1 \
            || ! grep -q "^STANDIN DONE" "$standin/$level.log"; then
        tail -5 "$standin/$level.log"
        echo "flat_timing fault: the $level stand-in was not written"
        exit 1
    fi
done
export FLAT_GOLDFINCH_V="$standin/goldfinch.v"
export FLAT_GOLDFINCH_SPEF_SS="$standin/goldfinch.spef"
export FLAT_RANGE_XFORM_V="$standin/range_xform.v"
export FLAT_RANGE_XFORM_SPEF_SS="$standin/range_xform.spef"
export FLAT_BANK_TILE_V="$tile/bank_tile.v"
export FLAT_MODES=func FLAT_CORNERS=SS FLAT_JOBS=1

# the tile's parasitics cut off halfway
lines="$(wc -l <"$tile/bank_tile_SS.spef")"
head -n $((lines / 2)) "$tile/bank_tile_SS.spef" >"$faults/truncated_SS.spef"

# a top netlist that brings a tile of its own
cp "$standin/goldfinch.v" "$faults/clash_goldfinch.v"
printf 'module bank_tile (core_clk);\n input core_clk;\n BUFx2_ASAP7_75t_L keep (.A(core_clk));\nendmodule\n' \
    >>"$faults/clash_goldfinch.v"

# a transform with a port in no port group
awk '/^module range_xform \(/ {sub(/\(/, "(spare_in, "); print; header = 1; next}
    header && /^ *input / {print " input spare_in;"; header = 0}
    {print}' "$standin/range_xform.v" >"$faults/ungrouped_range_xform.v"

# constraints that leave the range stream untimed
cp "$root/constraints/goldfinch.func.sdc" "$faults/untimed.func.sdc"
echo 'set_false_path -through [get_pins u_xform/rng_*]' >>"$faults/untimed.func.sdc"

# fault, the tile SPEF it reads, extra settings and the finding it must give
# The clean case must finish its session without a finding.
expected=(
    "clean|$tile/bank_tile_SS.spef||^FLAT SESSION DONE"
    "missing|$faults/missing/bank_tile_SS.spef||^flat_timing: missing input: bank_tile SPEF at SS"
    "instance|$standin/range_xform.spef||^finding: [0-9]* nets with loads have no parasitics"
    "truncated|$faults/truncated_SS.spef||^finding: read_spef -path u_tile0 .*truncated_SS.spef"
    "clash|$tile/bank_tile_SS.spef|FLAT_GOLDFINCH_V=$faults/clash_goldfinch.v|^flat_timing: module clash: the goldfinch netlist defines bank_tile differently"
    "timeout|$tile/bank_tile_SS.spef|FLAT_TIMEOUT=10|^flat_timing: func SS: sta time-out after 10 s"
    "ungrouped|$tile/bank_tile_SS.spef|FLAT_RANGE_XFORM_V=$faults/ungrouped_range_xform.v|^finding: u_xform/spare_in is in 0 port groups"
    "untimed|$tile/bank_tile_SS.spef|FLAT_GOLDFINCH_SDC_FUNC=$faults/untimed.func.sdc|^finding: no constrained setup path through u_xform/rng_\*"
)

failed=0
for entry in "${expected[@]}"; do
    IFS='|' read -r fault spef settings pattern <<<"$entry"
    log="$faults/$fault.log"
    start=$SECONDS
    env FLAT_BANK_TILE_SPEF_SS="$spef" OWN_OUT="$faults/$fault" $settings \
        bash "$root/scripts/own/flat_timing.sh" >"$log" 2>&1
    status=$?
    grep "^finding:\|^flat_timing:" "$log" | cut -c 1-200
    if [ "$fault" = clean ] && grep -q "^finding:" "$log"; then
        echo "flat_timing fault $fault: the stand-in gave a finding without a fault"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
        echo "flat_timing fault $fault: failed as expected ($((SECONDS - start)) s)"
    else
        tail -5 "$log"
        echo "flat_timing fault $fault: the check did not give the expected finding"
        failed=$((failed + 1))
    fi
done
[ "$failed" -eq 0 ]
