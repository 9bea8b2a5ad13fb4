#!/usr/bin/env bash
# usage: tests/own/run.sh [checks|faults] [name ...]
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
kind="${1:-checks}"
shift || true
case "$kind" in
    checks) script=run.sh ;;
    faults) script=fault.sh ;;
    *) echo "usage: $0 [checks|faults] [name ...]"; exit 2 ;;
esac

names=("$@")
if [ "${#names[@]}" -eq 0 ]; then
    for folder in "$here"/*/; do
        names+=("$(basename "$folder")")
    done
fi

passed=0
failed=0
for name in "${names[@]}"; do
    echo "== $name $kind"
    if [ ! -f "$here/$name/$script" ]; then
        echo "$name has no $script"
        failed=$((failed + 1))
    elif bash "$here/$name/$script"; then
        passed=$((passed + 1))
    else
        echo "$name FAILED"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
