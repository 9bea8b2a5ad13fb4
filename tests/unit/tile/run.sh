#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD_DIR:-$(mktemp -d)}
mkdir -p "$build/front" "$build/tile"

for tool in verilator iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done

bench() {
    local name=$1 top=$2
    shift 2
    python3 tests/unit/tile/tile_check.py generate "$build/$name"
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" -Mdir "$build/$name/obj" "$@" > "$build/$name/build.log" 2>&1; then
        tail -30 "$build/$name/build.log"
        echo "FAIL $name bench build"
        exit 1
    fi
    # the simulation exits non-zero on an assertion, a bench error or a time-out
    if ! timeout 900 "$build/$name/obj/V$top" +dir="$build/$name" > "$build/$name/sim.log" 2>&1; then
        tail -30 "$build/$name/sim.log"
        echo "FAIL $name bench run"
        exit 1
    fi
    grep -v '^- ' "$build/$name/sim.log"
    if ! python3 tests/unit/tile/tile_check.py "$name" "$build/$name"; then
        echo "FAIL $name bench check"
        exit 1
    fi
    echo "PASS $name"
}

# clutter filter and corner turn
bench front tb_front tests/unit/tile/tb_front.sv rtl/tile/clutter_filter.sv rtl/tile/corner_turn.sv \
    rtl/common/sram_sp_256x64.sv sim/fakeram_256x64.sv

# whole tile with the crossbar loop of lane 0 on its own bank
for unit in bank_tile doppler_fft magnitude map_buffer cfar_lane os_window; do
    [ -f "rtl/tile/$unit.sv" ] || { echo "FAIL rtl/tile/$unit.sv is missing"; exit 1; }
done
tile_sources=(tests/unit/tile/tb_bank_tile.sv rtl/tile/*.sv rtl/common/*.sv sim/*.sv)
bench tile tb_bank_tile "${tile_sources[@]}"

# same bench in four-state simulation
mkdir -p "$build/icarus"
python3 tests/unit/tile/tile_check.py generate "$build/icarus"
if ! iverilog -g2012 -o "$build/icarus/tb.vvp" -s tb_bank_tile "${tile_sources[@]}" > "$build/icarus/build.log" 2>&1; then
    grep -v 'sorry\|warning' "$build/icarus/build.log" | tail -30
    echo "FAIL icarus bench build"
    exit 1
fi
if ! timeout 900 vvp -n "$build/icarus/tb.vvp" +dir="$build/icarus" > "$build/icarus/sim.log" 2>&1 \
        || ! grep -q 'bench finished' "$build/icarus/sim.log"; then
    tail -30 "$build/icarus/sim.log"
    echo "FAIL icarus bench run"
    exit 1
fi
if ! python3 tests/unit/tile/tile_check.py tile "$build/icarus"; then
    echo "FAIL icarus bench check"
    exit 1
fi
echo "PASS tile four-state"
