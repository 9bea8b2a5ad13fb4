#!/usr/bin/env bash
# usage: scripts/own/abstract_check.sh [LEVEL ...], the top's partitions by default
# OWN_LEF and OWN_DATABASE name other inputs for a single level.
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"

fail() {
    echo "abstract_check: $*"
    echo "ABSTRACT CHECK FAIL: $*"
    exit 1
}

command -v openroad >/dev/null || fail "openroad is not installed"
levels=("$@")
if [ "${#levels[@]}" -eq 0 ]; then
    read -r -a levels <<<"$(sed -n 's/^PARTITIONS_goldfinch *= *//p' "$root/flow/flow.mk")"
fi
[ "${#levels[@]}" -gt 0 ] || fail "flow/flow.mk names no partitions of goldfinch"
if [ -n "${OWN_LEF:-}${OWN_DATABASE:-}" ] && [ "${#levels[@]}" -ne 1 ]; then
    fail "OWN_LEF and OWN_DATABASE need exactly one level"
fi
out="${OWN_OUT:-$root/build/own/abstract_check}"
mkdir -p "$out"

failed=()
for level in "${levels[@]}"; do
    lef="${OWN_LEF:-$root/build/route/$level/$level.lef}"
    database="${OWN_DATABASE:-$root/build/route/$level/final.odb}"
    log="$out/$level.log"
    rm -f "$out/$level.findings"
    OWN_LEVEL="$level" OWN_LEF="$lef" OWN_DATABASE="$database" OWN_FINDINGS="$out/$level.findings" \
        timeout 900 openroad -python -exit -no_init -threads 2 "$root/scripts/own/abstract_check.py" >"$log" 2>&1
    status=$?
    grep -v "^OpenROAD \|^Features included\|^This program is licensed\|^Components of this program\|^swig/python detected\|\[INFO ORD-0030\]" "$log"
    result="$(grep "^abstract_check: $level \(passed\|failed\)" "$log" | tail -n 1)"
    if [ "$status" -eq 0 ] && [ "$result" = "abstract_check: $level passed" ]; then
        continue
    elif [ "$status" -eq 124 ]; then
        failed+=("$level: time-out after 900 s")
    elif [ -n "$result" ] && [ "$status" -ne 0 ]; then
        failed+=("${result#abstract_check: }")
    else
        failed+=("$level: openroad exited with $status and no verdict")
    fi
done

if [ "${#failed[@]}" -eq 0 ]; then
    echo "ABSTRACT CHECK PASS"
    exit 0
fi
summary="$(printf '%s; ' "${failed[@]}")"
echo "ABSTRACT CHECK FAIL: ${summary%; }"
exit 1
