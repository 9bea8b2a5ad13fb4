#!/usr/bin/env bash
# usage: tests/own/top_routing/run.sh [DATABASE], the routed top by default
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
exec bash "$root/scripts/own/top_routing.sh" "$@"
