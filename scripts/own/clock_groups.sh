#!/usr/bin/env bash
# usage: scripts/own/clock_groups.sh LEVEL
# BUILD_ROUTE moves the routed levels from build/route, for example to a copy,
# and CLOCK_GROUPS_SDC replaces the level's functional constraints.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
level="${1:-}"
route="${BUILD_ROUTE:-$root/build/route}"
corners="SS FF"
limit="${CLOCK_GROUPS_TIMEOUT:-900}"

fail() {
    echo "clock_groups: $*"
    echo "CLOCK GROUPS FAIL"
    exit 1
}

[ -n "$level" ] || fail "no level given"
out="${OWN_OUT:-$root/build/own/clock_groups/$level}"
command -v openroad >/dev/null || fail "openroad is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
command -v make >/dev/null || fail "make is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
rm -rf "$out"
mkdir -p "$out"

# inputs
database="$route/$level/final.odb"
sdc="${CLOCK_GROUPS_SDC:-$root/constraints/$level.func.sdc}"
limits="$root/signoff/$level.limits.toml"
[ -s "$database" ] || fail "missing input: database $database"
for corner in $corners; do
    [ -s "$route/$level/${level}_$corner.spef" ] || fail "missing input: SPEF at $corner $route/$level/${level}_$corner.spef"
done
[ -f "$sdc" ] || fail "missing input: constraints $sdc"
[ -f "$limits" ] || fail "missing input: locked limits $limits"

# clock periods of the functional mode, in the order the limits give them
periods="$(python3 - "$limits" <<'EOF'
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    limits = tomllib.load(handle)
for clock in limits.get("timing", {}).get("clock", []):
    if "func" in clock.get("modes", ["func"]) and "period_ns" in clock:
        print(clock["name"], float(clock["period_ns"]))
EOF
)" || fail "the locked limits $limits could not be read"
[ -n "$periods" ] || fail "the locked limits $limits give no clock period for func"

# cell views as the flow reads them
flow_value() {
    printf 'clock-groups-print-value: ; @echo $(%s)\n' "$1" |
        make --no-print-directory -s -C "$root" -f Makefile -f - clock-groups-print-value
}
macros="$(flow_value "MACROS_$level")"
partitions="$(flow_value "PARTITIONS_$level")"
declare -A libs views
for corner in $corners; do
    [ -n "$(flow_value "LIBS_$corner")" ] || fail "the flow gives no cell libraries at $corner"
    libs[$corner]="$(flow_value "LIBS_$corner") $(flow_value "REPAIR_LIBS_$corner")"
    for macro in $macros; do
        libs[$corner]+=" $FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
    done
    views[$corner]=""
    for partition in $partitions; do
        libs[$corner]+=" $route/$partition/${partition}_$corner.lib"
        latency="$route/$partition/${partition}_$corner.latency"
        if [ -f "$latency" ]; then
            views[$corner]+=" $partition $(head -n 1 "$latency" | tr -d '[:space:]')"
        else
            echo "clock_groups: no latency view $latency, its pins are judged alone"
            views[$corner]+=" $partition -"
        fi
    done
    for lib in ${libs[$corner]}; do
        [ -s "$lib" ] || fail "missing input: library $lib"
    done
done

# one session a corner, one thread each
for corner in $corners; do
    (
        OWN_LEVEL="$level" OWN_CORNER="$corner" OWN_DATABASE="$database" OWN_SDC="$sdc" \
            OWN_SPEF="$route/$level/${level}_$corner.spef" OWN_LIBS="${libs[$corner]}" OWN_MACROS="$macros" \
            OWN_PARTITIONS="${views[$corner]}" OWN_PERIODS="$periods" \
            timeout "$limit" openroad -exit -no_init -threads 1 "$root/scripts/own/clock_groups.tcl" \
            >"$out/clock_groups_$corner.log" 2>&1
        echo $? >"$out/clock_groups_$corner.status"
    ) &
done
wait

findings=0
for corner in $corners; do
    log="$out/clock_groups_$corner.log"
    grep -v "^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program\|\[INFO ORD-0030\]" "$log"
    read -r status <"$out/clock_groups_$corner.status" || fail "$corner: no session status"
    [ "$status" -eq 124 ] && fail "$corner: time-out after $limit s"
    grep -q "^\[ERROR\|^Error" "$log" && fail "$corner: openroad reported an error"
    verdict="$(grep "^CLOCK SESSION " "$log" | tail -n 1)"
    if [ "$verdict" = "CLOCK SESSION FAIL" ] && [ "$status" -eq 1 ]; then
        findings=$((findings + $(grep -c "^finding:" "$log")))
        continue
    fi
    [ "$status" -eq 0 ] || fail "$corner: openroad exited with $status"
    [ "$verdict" = "CLOCK SESSION PASS" ] || fail "$corner: the session did not finish"
done
[ "$findings" -eq 0 ] || fail "$findings findings at $corners"
echo "CLOCK GROUPS PASS"
