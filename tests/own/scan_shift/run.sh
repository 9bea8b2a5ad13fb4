#!/usr/bin/env bash
# usage: tests/own/scan_shift/run.sh [LEVEL], bank_tile by default
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
exec bash "$root/scripts/own/scan_shift.sh" "${1:-bank_tile}"
