#!/usr/bin/env bash
# usage: scripts/own/scan_shift.sh LEVEL [DATABASE]
# A block that the level's chains pass through is read from build/BLOCK/placed.odb,
# or from build/route/BLOCK/final.odb with SCAN_BLOCKS=routed.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
level="${1:-}"

fail() {
    echo "scan_shift: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

[ -n "$level" ] || fail "no level given"
database="${2:-$root/build/$level/placed.odb}"
out="${OWN_OUT:-$root/build/own/$level/scan_shift}"
command -v openroad >/dev/null || fail "openroad is not installed"
source "$root/scripts/own/icarus.sh"
icarus_tools
[ -f "$database" ] || fail "no database $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
[ -d "$kit" ] || fail "no cell models in $kit"
rm -rf "$out"
mkdir -p "$out/cells"

# netlist and chain table of one database
write_netlist() {
    local db="$1" folder="$2" status
    mkdir -p "$folder"
    OWN_DATABASE="$db" OWN_OUT="$folder" timeout 900 openroad -exit -no_init -threads 4 \
        "$root/scripts/own/scan_netlist.tcl" >"$folder/netlist.log" 2>&1
    status=$?
    grep -v "^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program\|\[INFO ORD-0030\]" \
        "$folder/netlist.log"
    [ "$status" -eq 124 ] && fail "openroad time-out after 900 s on $db"
    [ "$status" -eq 0 ] || fail "openroad exited with $status on $db"
    grep -q "^SCAN NETLIST DONE" "$folder/netlist.log" || fail "no netlist was written from $db"
    [ -s "$folder/netlist.v" ] && [ -s "$folder/chains.txt" ] || fail "the netlist or the chain table of $db is empty"
}

write_netlist "$database" "$out"
netlists=("$out/netlist.v")

# blocks passed by the chains, each from its own database
# A block without one gets a port-only module, so its chains show as failed.
blocks="$(awk '{for (i = 4; i <= NF; i++) {split($i, part, "/"); print part[1]}}' "$out/chains.txt" | sort -u)"
missing=()
for block in $blocks; do
    case "${SCAN_BLOCKS:-placed}" in
        placed) block_db="$root/build/$block/placed.odb" ;;
        routed) block_db="$root/build/route/$block/final.odb" ;;
        *) fail "SCAN_BLOCKS is ${SCAN_BLOCKS}, not placed or routed" ;;
    esac
    if [ -f "$block_db" ]; then
        echo "block $block from ${block_db#$root/}"
        write_netlist "$block_db" "$out/$block"
        netlists+=("$out/$block/netlist.v")
    else
        echo "block $block has no database ${block_db#$root/}, so its chains cannot shift"
        missing+=("$block")
        netlists+=("$out/stubs/$block.v")
    fi
done

# testbench table, one word a chain: flops * 2 + inversion parity, 0 when unknown
: >"$out/chains.mem"
max_length=0
while read -r index flops inversions passes; do
    length="$flops"
    parity="$inversions"
    for pass in $passes; do
        block="${pass%/*}"
        inner="${pass#*/}"
        line="$( [ -f "$out/$block/chains.txt" ] && awk -v chain="$inner" '$1 == chain' "$out/$block/chains.txt")"
        if [ -z "$line" ] || [ "$(echo "$line" | wc -w)" -ne 3 ]; then
            length=0
            break
        fi
        read -r _ block_flops block_inversions <<<"$line"
        length=$((length + block_flops))
        parity=$((parity + block_inversions))
    done
    printf "%08x\n" $((length * 2 + parity % 2)) >>"$out/chains.mem"
    [ "$length" -gt "$max_length" ] && max_length="$length"
done <"$out/chains.txt"
chains="$(wc -l <"$out/chains.mem")"
[ "$max_length" -gt 0 ] || fail "every chain is empty"

# run-time copy of the kit's cell models, one set for each flavour in the netlists
# Each flop's QN gets 10 ps in the copy, to avoid a race in the zero-delay
# run: a gated clock reaches its flops some delta cycles after the port
# clock, and could otherwise take the new value of the flop before it.
kit_files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit/empty.v")
for file in "${kit_files[@]}"; do
    [ -f "$file" ] || fail "no model file $file"
done
awk '/^primitive /{name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1}
     /^primitive /, /^endprimitive/ {if (keep) print; next}' "${kit_files[@]}" >"$out/cells/primitives.v"
cell_models=("$out/cells/primitives.v")
for flavour in $(cat "${netlists[@]}" | grep -o "_ASAP7_75t_[A-Z]*\b" | sort -u | sed "s/_ASAP7_75t_//"); do
    case "$flavour" in SL|L|R) ;; *) fail "unknown flavour $flavour in the netlists" ;; esac
    awk '/^primitive /, /^endprimitive/ {next} {print}' "${kit_files[@]}" |
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g; s/^(\s*)buf \(QN, /\1buf #0.01 (QN, /" \
        >"$out/cells/cells_$flavour.v"
    cell_models+=("$out/cells/cells_$flavour.v")
done

macros=("$root/sim/fakeram_256x64.sv" "$root/sim/fakeregfile_64x64.sv" "$root/sim/fakeregfile_32x46.sv")
defines=(-DDUT="$level" -DCHAIN_TABLE="\"$out/chains.mem\"")
grep -q "^ input fabric_clk;" "$out/netlist.v" && defines+=(-DFABRIC_CLOCK)

# shift simulation
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "${defines[@]}" \
        -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.MAX_LENGTH="$max_length" \
        "$root/tests/own/scan_shift/scan_shift_tb.sv" "${cell_models[@]}" "${macros[@]}" "${netlists[@]}" \
        >"$out/build.log" 2>&1; then
    grep -v "sorry: ifnone\|warning: Some\|: warning:\|: sorry: constant" "$out/build.log" | head -20
    fail "the simulation does not build (see $out/build.log)"
fi
timeout 1800 "$vvp" -n "$out/scan_shift.vvp" >"$out/run.log" 2>&1
status=$?
grep -v "finish called" "$out/run.log" | tail -$((chains + 4))
[ "$status" -eq 124 ] && fail "simulation time-out after 1800 s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
[ "${#missing[@]}" -eq 0 ] || fail "no placed database for ${missing[*]}"
[ "$(grep "^SCAN SHIFT " "$out/run.log" | tail -n 1)" = "SCAN SHIFT PASS" ] || fail "the run did not pass"
