#!/usr/bin/env bash
# usage: tests/own/abstract_check/run.sh [LEVEL ...], the routed partitions by default
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
exec bash "$root/scripts/own/abstract_check.sh" "$@"
