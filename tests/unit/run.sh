#!/usr/bin/env bash
# usage: tests/unit/run.sh [SUITE...], every folder and python by default
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"

passed=0
failed=0

suites=("$@")
if [ "${#suites[@]}" -eq 0 ]; then
    for folder in "$here"/*/; do
        suites+=("$(basename "$folder")")
    done
    suites+=(python)
fi

# a folder without run.sh counts as failed, because its tests cannot be started
for name in "${suites[@]}"; do
    folder="$here/$name"
    if [ "$name" = python ]; then
        compgen -G "$here/test_*.py" >/dev/null || continue
        echo "== python"
        if python3 -m unittest discover -s "$here" -p "test_*.py"; then
            passed=$((passed + 1))
        else
            echo "python FAILED"
            failed=$((failed + 1))
        fi
        continue
    fi
    echo "== $name"
    if [ ! -f "$folder/run.sh" ]; then
        echo "$name has no run.sh"
        failed=$((failed + 1))
    elif bash "$folder/run.sh"; then
        passed=$((passed + 1))
    else
        echo "$name FAILED"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
