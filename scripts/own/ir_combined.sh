#!/usr/bin/env bash
# usage: scripts/own/ir_combined.sh [SIGNOFF_FOLDER], build/signoff-full by default
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
command -v python3 >/dev/null || { echo "ir_combined: python3 is not installed"; echo "IR COMBINED FAIL"; exit 1; }
exec python3 "$root/scripts/own/ir_combined.py" "${1:-$root/build/signoff-full}"
