#!/usr/bin/env bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"

passed=0
failed=0

# a folder without run.sh counts as failed, because its tests cannot be started
for folder in "$here"/*/; do
    name="$(basename "$folder")"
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

if compgen -G "$here/test_*.py" >/dev/null; then
    echo "== python"
    if python3 -m unittest discover -s "$here" -p "test_*.py"; then
        passed=$((passed + 1))
    else
        echo "python FAILED"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
