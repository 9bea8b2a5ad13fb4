#!/usr/bin/env bash
# usage: tests/own/clock_groups/run.sh [LEVEL ...], every level by default
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
levels=("$@")
[ "${#levels[@]}" -gt 0 ] || levels=(bank_tile range_xform goldfinch)

failed=0
for level in "${levels[@]}"; do
    bash "$root/scripts/own/clock_groups.sh" "$level" || failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
