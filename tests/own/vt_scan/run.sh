#!/usr/bin/env bash
# usage: tests/own/vt_scan/run.sh [LEVEL], bank_tile by default
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
exec bash "$root/scripts/own/vt_scan.sh" "${1:-bank_tile}"
