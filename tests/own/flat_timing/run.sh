#!/usr/bin/env bash
# usage: tests/own/flat_timing/run.sh
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
exec bash "$root/scripts/own/flat_timing.sh"
