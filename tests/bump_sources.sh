#!/usr/bin/env bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
scratch="$(mktemp -d)"
trap 'rm -rf "$scratch"' EXIT

# the committed feed points are the script's, and a moved point is caught
python3 "$root/scripts/flow/bump_sources.py" --check
sed 's/\["M9", 25.002, 25.000\]/["M9", 25.002, 26.000]/' "$root/signoff/goldfinch.toml" > "$scratch/moved.toml"
if cmp -s "$root/signoff/goldfinch.toml" "$scratch/moved.toml"; then
    echo "bump_sources: the case found no point to move"
    exit 1
fi
if python3 "$root/scripts/flow/bump_sources.py" --check --config "$scratch/moved.toml" 2>/dev/null; then
    echo "bump_sources: a moved feed point passed the check"
    exit 1
fi
echo "bump_sources: a moved feed point fails the check"
