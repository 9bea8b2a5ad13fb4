#!/usr/bin/env bash
# FFT and reciprocal-multiply unit tests against the reference model (Verilator).
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
command -v verilator >/dev/null || { echo "verilator is not installed"; exit 1; }
exec python3 "$here/run_fft_tests.py" --build-dir "$root/build/unit/fft"
