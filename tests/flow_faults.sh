#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cases="$root/tests/cases/flow_faults"
mkdir -p "$root/build"
scratch="$(mktemp -d "$root/build/flow_faults.XXXXXX")"
trap 'rm -rf "$scratch"' EXIT

# each case patches a scratch copy, and its stage must stop with the message;
# the patches come from tests/cases/flow_faults/make_patches.py
expectations=(
    "unconstrained_endpoint floorplan check_setup found unconstrained endpoints"
    "unmatched_constraint floorplan matches nothing"
    "illegal_macro floorplan is placed R180"
    "offtrack_macro floorplan um off its track"
    "unconnected_supply pdn is on no supply net"
    "check_utilization check is more than 4 points from"
    "check_pin_side check is not on the left edge"
    "check_orientation check allowed are R0"
    "check_channel check is wider than 5 um"
    "check_routing_layer check the locked limit is M6"
    "check_m6_reservation check of them on reserved positions"
    "check_chain_length check the limit is 250"
    "check_outline check differs from the planned 112.050 x 144.736 um"
    "check_aspect check lies outside 1.15 to 1.25"
)

test -s "$root/build/bank_tile/synth.v" || { echo "flow_faults: no bank_tile netlist, run make synth-bank_tile"; exit 1; }
# the floorplan check reads the project's own placement, which flow-ci builds
placed="$root/build/bank_tile/global_place.odb"
test -s "$placed" || { echo "flow_faults: no bank_tile placement, run make flow-ci"; exit 1; }

make_copy() {
    local copy="$1"
    mkdir -p "$copy/build/bank_tile"
    cp -r "$root/Makefile" "$root/flow" "$root/eco" "$root/constraints" "$root/scripts" "$root/rtl" "$root/signoff" "$copy/"
    # the copy takes the project's netlist as its own and does not synthesize
    cp "$root/build/bank_tile/synth.v" "$copy/build/bank_tile/"
    make -s -C "$copy" BUILD="$copy/build" "$copy/build/bank_tile/synth.key"
    touch "$copy/build/bank_tile/synth.v"
}

# an unbroken copy passes the same stages
failures=0
make_copy "$scratch/clean"
if make -C "$scratch/clean" BUILD="$scratch/clean/build" FLOW_THREADS=4 pdn-bank_tile > "$scratch/clean/make.log" 2>&1; then
    echo "ok   clean: floorplan and pdn pass"
else
    echo "FAIL clean: the unbroken copy fails:"
    tail -5 "$scratch/clean/make.log"
    failures=$((failures + 1))
fi
if env DESIGN=bank_tile DATABASE="$placed" openroad -exit -no_init "$scratch/clean/scripts/check_floorplan.tcl" > "$scratch/clean/check.log" 2>&1; then
    echo "ok   clean: the floorplan check passes"
else
    echo "FAIL clean: the unbroken copy fails:"
    tail -5 "$scratch/clean/check.log"
    failures=$((failures + 1))
fi

for expectation in "${expectations[@]}"; do
    read -r name stage message <<< "$expectation"
    copy="$scratch/$name"
    make_copy "$copy"
    if ! patch -s -d "$copy" -p1 < "$cases/$name.patch"; then
        echo "FAIL $name: the patch does not apply"
        failures=$((failures + 1))
        continue
    fi
    log="$copy/make.log"
    if [ "$stage" = check ]; then
        run=(env DESIGN=bank_tile DATABASE="$placed" openroad -exit -no_init "$copy/scripts/check_floorplan.tcl")
        mark="FAIL:"
    else
        run=(make -C "$copy" BUILD="$copy/build" FLOW_THREADS=4 "$stage-bank_tile")
        mark="FLOW FAIL"
    fi
    if "${run[@]}" > "$log" 2>&1; then
        echo "FAIL $name: the $stage stage passed"
        failures=$((failures + 1))
    elif grep -q "$mark.*$message" "$log"; then
        echo "ok   $name: $(grep -m1 "$mark.*$message" "$log" | cut -c1-120)"
    else
        echo "FAIL $name: the $stage stage stopped without '$message':"
        tail -5 "$log"
        failures=$((failures + 1))
    fi
done

echo "flow_faults: $(( ${#expectations[@]} + 2 - failures )) passed, $failures failed"
test "$failures" -eq 0
