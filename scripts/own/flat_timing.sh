#!/usr/bin/env bash
# usage: scripts/own/flat_timing.sh
# Any input can be given in its own variable, for example FLAT_BANK_TILE_V,
# FLAT_BANK_TILE_SPEF_SS or FLAT_GOLDFINCH_SDC_FUNC, and FLAT_ROUTE moves every
# default input under build/route at once.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
route="${FLAT_ROUTE:-$root/build/route}"
out="${OWN_OUT:-$root/build/own/flat_timing}"
modes="${FLAT_MODES:-func shift}"
corners="${FLAT_CORNERS:-SS FF}"
jobs="${FLAT_JOBS:-2}"
limit="${FLAT_TIMEOUT:-3600}"

fail() {
    echo "flat_timing: $*"
    echo "FLAT TIMING FAIL"
    exit 1
}

command -v sta >/dev/null || fail "sta is not installed"
command -v make >/dev/null || fail "make is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
case "$jobs" in 1|2|4) ;; *) fail "FLAT_JOBS must be 1, 2 or 4" ;; esac
threads=$((4 / jobs))
rm -rf "$out"
mkdir -p "$out"

# partition instances of the top
top=goldfinch
tiles="u_tile0 u_tile1 u_tile2 u_tile3"
instances=(u_tile0 bank_tile u_tile1 bank_tile u_tile2 bank_tile u_tile3 bank_tile u_xform range_xform)
levels=(bank_tile range_xform goldfinch)

# port groups of each partition, as its constraints set them
declare -A groups=(
    [bank_tile]="smp_* frm_* lrs_* brq_* lrq_* brs_* det_* sts_* rst_n tile_id* scan_en scan_in* scan_out*"
    [range_xform]="in_* frm_* rng_* sts_* rst_n scan_en scan_in* scan_out*"
)

# inputs
input() {
    local variable="FLAT_$(echo "$1" | tr a-z A-Z)"
    echo "${!variable:-$route/$2}"
}
declare -A files
for level in "${levels[@]}"; do
    files[$level.v]="$(input "${level}_v" "$level/$level.v")"
    for corner in $corners; do
        files[$level.$corner]="$(input "${level}_spef_$corner" "$level/${level}_$corner.spef")"
    done
done
missing=0
for level in "${levels[@]}"; do
    for kind in v $corners; do
        file="${files[$level.$kind]}"
        label="$level netlist"
        [ "$kind" = v ] || label="$level SPEF at $kind"
        if [ ! -s "$file" ]; then
            echo "flat_timing: missing input: $label $file"
            missing=$((missing + 1))
        fi
    done
done
[ "$missing" -eq 0 ] || fail "$missing inputs missing or empty"
declare -A constraints
for mode in $modes; do
    variable="FLAT_$(echo "${top}_sdc_$mode" | tr a-z A-Z)"
    constraints[$mode]="${!variable:-$root/constraints/$top.$mode.sdc}"
    [ -f "${constraints[$mode]}" ] || fail "missing input: $top constraints ${constraints[$mode]}"
done

# cell views as the flow reads them, one corner a session
flow_value() {
    printf 'flat-print-value: ; @echo $(%s)\n' "$1" |
        make --no-print-directory -s -C "$root" -f Makefile -f - flat-print-value
}
declare -A libs
macros="$(for level in "${levels[@]}"; do flow_value "MACROS_$level"; done | tr ' ' '\n' | sort -u | xargs)"
[ -n "$macros" ] || fail "the flow names no macros"
for corner in $corners; do
    libs[$corner]="$(flow_value "LIBS_$corner") $(flow_value "REPAIR_LIBS_$corner")"
    for macro in $macros; do
        libs[$corner]+=" $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
    done
    [ -n "$(flow_value "LIBS_$corner")" ] || fail "the flow gives no cell libraries at $corner"
    for lib in ${libs[$corner]}; do
        [ -f "$lib" ] || fail "missing input: library $lib"
    done
done

# Modules defined in more than one netlist would replace each other when the
# netlists are read. A helper module is renamed in each partition netlist
# that defines it, and a second copy of a level's own module is dropped when
# it is the same or holds only ports.
modules() {
    sed -n 's/^module[[:space:]]\{1,\}\([^[:space:](]\{1,\}\).*/\1/p' "$1"
}
module_text() {
    awk -v name="$2" '/^module/ {split($2, part, "("); inside = (part[1] == name)}
        inside {print} /^endmodule/ {inside = 0}' "$1"
}
is_stub() {
    module_text "$1" "$2" | awk 'header && NF && $1 !~ /^(input|output|inout|wire|endmodule)$/ {logic = 1}
        /;[ \t]*$/ {header = 1} END {exit logic}'
}
declare -A definers drops renames
for level in "${levels[@]}"; do
    twice="$(modules "${files[$level.v]}" | sort | uniq -d | head -n 1)"
    [ -z "$twice" ] || fail "module clash: the $level netlist defines $twice twice"
    for module in $(modules "${files[$level.v]}"); do
        definers[$module]+=" $level"
    done
done
for level in "${levels[@]}"; do
    [[ " ${definers[$level]:-} " == *" $level "* ]] || fail "the $level netlist does not define module $level"
done
for module in "${!definers[@]}"; do
    read -r -a found <<<"${definers[$module]}"
    [ "${#found[@]}" -gt 1 ] || continue
    for level in "${found[@]}"; do
        if [[ " ${levels[*]} " != *" $module "* ]]; then
            [ "$level" = "$top" ] && continue
            echo "module $module of the $level netlist is renamed ${level}_$module"
            renames[$level]+=" $module=${level}_$module"
        elif [ "$level" = "$module" ]; then
            continue
        elif [ "$(module_text "${files[$module.v]}" "$module")" = "$(module_text "${files[$level.v]}" "$module")" ]; then
            echo "module $module of the $level netlist is the same as the $module netlist's, read once"
            drops[$level]+=" $module"
        elif is_stub "${files[$level.v]}" "$module"; then
            echo "module $module of the $level netlist holds only ports, so the $module netlist's is read"
            drops[$level]+=" $module"
        else
            fail "module clash: the $level netlist defines $module differently from the $module netlist"
        fi
    done
done
netlists=()
for level in "${levels[@]}"; do
    if [ -z "${drops[$level]:-}${renames[$level]:-}" ]; then
        netlists+=("${files[$level.v]}")
        continue
    fi
    mkdir -p "$out/netlists"
    awk -v drop="${drops[$level]:-}" -v rename="${renames[$level]:-}" '
        BEGIN {
            count = split(drop, names, " ")
            for (i = 1; i <= count; i++) dropped[names[i]] = 1
            count = split(rename, pairs, " ")
            for (i = 1; i <= count; i++) {split(pairs[i], pair, "="); renamed[pair[1]] = pair[2]}
        }
        /^module/ {split($2, part, "("); skipping = (part[1] in dropped)}
        skipping {if ($0 ~ /^endmodule/) skipping = 0; next}
        $1 == "module" {split($2, part, "("); if (part[1] in renamed) sub(/^module[ \t]+[^ \t(]+/, "module " renamed[part[1]])}
        $1 in renamed && $1 != "module" {sub(/^[ \t]*[^ \t]+/, "  " renamed[$1])}
        {print}' "${files[$level.v]}" >"$out/netlists/$level.v" || fail "the copy of the $level netlist was not written"
    netlists+=("$out/netlists/$level.v")
done

# one session for each mode and corner
session() {
    local mode="$1" corner="$2" partitions="" index
    for ((index = 0; index < ${#instances[@]}; index += 2)); do
        partitions+=" ${instances[index]} ${instances[index + 1]} ${files[${instances[index + 1]}.$corner]}"
    done
    FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out" FLAT_TOP="$top" FLAT_TILES="$tiles" \
        FLAT_LIBS="${libs[$corner]}" FLAT_NETLISTS="${netlists[*]}" FLAT_TOP_SPEF="${files[$top.$corner]}" \
        FLAT_PARTITIONS="$partitions" FLAT_SDC="${constraints[$mode]}" \
        FLAT_GROUPS="bank_tile {${groups[bank_tile]}} range_xform {${groups[range_xform]}}" \
        timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/own/flat_timing.tcl" \
        >"$out/flat_${mode}_$corner.log" 2>&1
    echo "$? $SECONDS" >"$out/flat_${mode}_$corner.status"
}

sessions=()
for mode in $modes; do
    for corner in $corners; do
        sessions+=("$mode $corner")
    done
done
for ((first = 0; first < ${#sessions[@]}; first += jobs)); do
    start=$SECONDS
    for name in "${sessions[@]:first:jobs}"; do
        session $name &
    done
    wait
    for name in "${sessions[@]:first:jobs}"; do
        read -r mode corner <<<"$name"
        log="$out/flat_${mode}_$corner.log"
        read -r status end <"$out/flat_${mode}_$corner.status" || fail "$mode $corner: no session status"
        grep "^finding:\|^FLAT SESSION\|^port budgets\|: [0-9.]* s\b" "$log"
        echo "$mode $corner: $((end - start)) s"
        [ "$status" -eq 124 ] && fail "$mode $corner: sta time-out after $limit s"
        [ "$status" -eq 0 ] || fail "$mode $corner: sta exited with $status"
        grep -q "^Error" "$log" && fail "$mode $corner: sta reported an error: $(grep -m 1 "^Error" "$log")"
        [ "$(grep "^FLAT SESSION " "$log" | tail -n 1)" = "FLAT SESSION DONE" ] || fail "$mode $corner: the session did not finish"
    done
done

# results
number='^-?[0-9]+(\.[0-9]+)?$'
tile_count=$(echo "$tiles" | wc -w)
partition_count=$((${#instances[@]} / 2))
group_count=0
for ((index = 1; index < ${#instances[@]}; index += 2)); do
    group_count=$((group_count + $(wc -w <<<"${groups[${instances[index]}]}")))
done
for name in "${sessions[@]}"; do
    read -r mode corner <<<"$name"
    results="$out/results_${mode}_$corner.txt"
    [ -f "$results" ] || fail "$mode $corner: no results file"
    awk -v number="$number" -v mode="$mode" -v corner="$corner" '
        $1 == "total" && NF == 11 && $2 == mode && $3 == corner && $4 == "setup_wns" && $6 == "setup_tns" &&
            $8 == "hold_wns" && $10 == "hold_tns" && $5 ~ number && $7 ~ number && $9 ~ number && $11 ~ number {next}
        $1 == "port" && NF == 7 && $4 == "setup" && $6 == "hold" && $5 ~ number && $7 ~ number {next}
        $1 == "inside" && NF == 5 && $4 == "hold" && $5 ~ number {next}
        $1 == "group" && NF == 7 && $4 == "setup" && $6 == "hold" &&
            ($5 ~ number || $5 == "constant") && ($7 ~ number || $7 == "constant") {next}
        $1 == "path" && NF == 7 && ($4 == "setup" || $4 == "hold") && $5 ~ number && $5 < 0 {next}
        {print "line " NR ": " $0; bad = 1}
        END {exit bad}' "$results" || fail "$mode $corner: results line not understood"
    [ "$(grep -c "^total " "$results")" -eq 1 ] || fail "$mode $corner: no whole-design result"
    [ "$(grep -c "^port " "$results")" -eq $((tile_count * 4)) ] || fail "$mode $corner: port group results missing"
    [ "$(grep -c "^inside " "$results")" -eq "$partition_count" ] || fail "$mode $corner: partition results missing"
    [ "$(grep -c "^group " "$results")" -eq "$group_count" ] || fail "$mode $corner: port group results missing"
done

# block hold from each partition's own final timing, where it was run
block_hold() {
    local module="$1" mode="$2" corner="$3" file
    file="$(input "${module}_timing" "$module/timing.txt")"
    [ -f "$file" ] || { echo "-"; return; }
    awk -v mode="$mode" -v corner="$corner" '$1 == mode && $2 == corner && $9 == "hold_wns" {print $10; found = 1}
        END {if (!found) print "-"}' "$file"
}

# summary
summary="$out/summary.txt"
{
    echo "Flat timing of $top, all slacks in ps"
    echo
    printf "%-6s %-6s %12s %14s %12s\n" mode corner setup_wns setup_tns hold_wns
    for name in "${sessions[@]}"; do
        read -r mode corner <<<"$name"
        awk '$1 == "total" {printf "%-6s %-6s %12.1f %14.1f %12.1f\n", $2, $3, $5, $7, $9}' "$out/results_${mode}_$corner.txt"
    done
    echo
    echo "Worst setup / hold slack of the paths through each port group of each"
    echo "partition instance. A group marked constant has no constrained path"
    echo "because every one of its pins is held at a constant."
    echo
    printf "%-8s %-10s" instance group
    for name in "${sessions[@]}"; do printf " %19s" "${name/ /_}"; done
    echo
    for ((index = 0; index < ${#instances[@]}; index += 2)); do
        instance="${instances[index]}"
        read -r -a patterns <<<"${groups[${instances[index + 1]}]}"
        for group in "${patterns[@]}"; do
            printf "%-8s %-10s" "$instance" "$group"
            for name in "${sessions[@]}"; do
                read -r mode corner <<<"$name"
                awk -v instance="$instance" -v group="$group" '$1 == "group" && $2 == instance && $3 == group {
                    printf " %9s /%8s", $5, $7}' "$out/results_${mode}_$corner.txt"
            done
            echo
        done
    done
    echo
    echo "Port group paths below 0"
    echo
    printf "%-6s %-6s %-8s %-10s %-6s %8s  %s\n" mode corner instance group check slack "startpoint -> endpoint"
    for name in "${sessions[@]}"; do
        read -r mode corner <<<"$name"
        awk -v mode="$mode" -v corner="$corner" '$1 == "path" {
            printf "%-6s %-6s %-8s %-10s %-6s %8.1f  %s -> %s\n", mode, corner, $2, $3, $4, $5, $6, $7}' \
            "$out/results_${mode}_$corner.txt"
    done
    echo
    echo "Worst hold slack inside each partition instance, flat (block alone)"
    echo "The block figure is the hold WNS of the partition's own final timing, over all"
    echo "its paths, and a dash means that timing was not found."
    echo
    printf "%-8s %-12s" instance module
    for name in "${sessions[@]}"; do printf " %17s" "${name/ /_}"; done
    echo
    for ((index = 0; index < ${#instances[@]}; index += 2)); do
        instance="${instances[index]}"
        module="${instances[index + 1]}"
        printf "%-8s %-12s" "$instance" "$module"
        for name in "${sessions[@]}"; do
            read -r mode corner <<<"$name"
            flat="$(awk -v instance="$instance" '$1 == "inside" && $2 == instance {printf "%.1f", $5}' "$out/results_${mode}_$corner.txt")"
            printf " %8s (%6s)" "$flat" "$(block_hold "$module" "$mode" "$corner")"
        done
        echo
    done
} >"$summary"
cat "$summary"

# verdict
# A map read group is counted once, from its port line.
negative="$(awk -v number="$number" '
    $1 == "total" {count += ($5 < 0) + ($9 < 0)}
    $1 == "port" {count += ($5 < 0) + ($7 < 0); ported[FILENAME " " $2 " " $3 "_*"] = 1}
    $1 == "inside" {count += ($5 < 0)}
    $1 == "group" {grouped[FILENAME " " $2 " " $3] = ($5 ~ number && $5 < 0) + ($7 ~ number && $7 < 0)}
    END {for (key in grouped) if (!(key in ported)) count += grouped[key]; print count + 0}' "$out"/results_*.txt)"
[ "$negative" -eq 0 ] || fail "$negative slacks below 0, see $summary"
[ "$modes" = "func shift" ] && [ "$corners" = "SS FF" ] || fail "only $modes at $corners ran"
echo "FLAT TIMING PASS"
