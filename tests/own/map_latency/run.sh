#!/usr/bin/env bash
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
exec bash "$root/scripts/own/map_latency.sh"
