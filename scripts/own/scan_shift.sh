#!/usr/bin/env bash
# usage: scripts/own/scan_shift.sh LEVEL [DATABASE]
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

# netlist and chain table from the database
OWN_DATABASE="$database" OWN_OUT="$out" timeout 900 openroad -exit -no_init -threads 4 \
    "$root/scripts/own/scan_netlist.tcl" >"$out/netlist.log" 2>&1
status=$?
grep -v "^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program\|\[INFO ORD-0030\]" \
    "$out/netlist.log"
[ "$status" -eq 124 ] && fail "openroad time-out after 900 s"
[ "$status" -eq 0 ] || fail "openroad exited with $status"
grep -q "^SCAN NETLIST DONE" "$out/netlist.log" || fail "no netlist was written"
[ -s "$out/netlist.v" ] && [ -s "$out/chains.mem" ] || fail "the netlist or the chain table is empty"

chains="$(wc -l <"$out/chains.mem")"
max_length=0
while read -r word; do
    length=$((0x$word / 2))
    [ "$length" -gt "$max_length" ] && max_length="$length"
done <"$out/chains.mem"
[ "$max_length" -gt 0 ] || fail "every chain is empty"

# run-time copy of the kit's cell models, one set for each flavour in the netlist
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
for flavour in $(grep -o "_ASAP7_75t_[A-Z]*\b" "$out/netlist.v" | sort -u | sed "s/_ASAP7_75t_//"); do
    case "$flavour" in SL|L|R) ;; *) fail "unknown flavour $flavour in the netlist" ;; esac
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
        "$root/tests/own/scan_shift/scan_shift_tb.sv" "${cell_models[@]}" "${macros[@]}" "$out/netlist.v" \
        >"$out/build.log" 2>&1; then
    grep -v "sorry: ifnone\|warning: Some\|: warning:\|: sorry: constant" "$out/build.log" | head -20
    fail "the simulation does not build (see $out/build.log)"
fi
timeout 900 "$vvp" -n "$out/scan_shift.vvp" >"$out/run.log" 2>&1
status=$?
grep -v "finish called" "$out/run.log" | tail -$((chains + 4))
[ "$status" -eq 124 ] && fail "simulation time-out after 900 s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
[ "$(grep "^SCAN SHIFT " "$out/run.log" | tail -n 1)" = "SCAN SHIFT PASS" ] || fail "the run did not pass"
