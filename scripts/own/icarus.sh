# Icarus 12 does not build the four-state bench, so an older iverilog first
# in PATH fails the check by its version rather than with a build error.
icarus_tools() {
    local version
    command -v iverilog >/dev/null || fail "iverilog is not installed"
    version="$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p')"
    [ -n "$version" ] || fail "cannot read the version of $(command -v iverilog)"
    [ "$version" -ge 13 ] || fail "$(command -v iverilog) is Icarus $version, 13 or later is needed"
    vvp="$(dirname "$(command -v iverilog)")/vvp"
    [ -x "$vvp" ] || fail "no vvp beside $(command -v iverilog)"
}

# copy_rtl FOLDER [replacement.sv ...]
# Copies the top's RTL in the order of its file list into FOLDER and sets
# sources and models. A replacement takes the place of the file of its name.
# The caller defines root, out and fail.
copy_rtl() {
    local folder="$1"
    shift
    local file copy replacement files

    for replacement in "$@"; do
        [ -f "$replacement" ] || fail "no file $replacement"
    done
    mkdir -p "$folder"
    files="$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "$root/designs/goldfinch.json")" || fail "cannot read designs/goldfinch.json"

    sources=()
    while read -r file; do
        [ -f "$root/$file" ] || fail "no file $file"
        copy="$folder/$(basename "$file")"
        cp "$root/$file" "$copy"
        for replacement in "$@"; do
            if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
                cp "$replacement" "$copy"
                echo "note: $file replaced by $replacement"
            fi
        done
        sources+=("$copy")
    done <<<"$files"

    # Icarus 13 rejects a conditional between two enum literals without a
    # cast, so the copy gets a cast of the same type; the logic is unchanged.
    local skid="$folder/ingress_skid.sv"
    if grep -q "state_next = start ? FRAME : DRAIN;" "$skid"; then
        sed -i "s/state_next = start ? FRAME : DRAIN;/state_next = state_t'(start ? FRAME : DRAIN);/" "$skid"
        echo "note: cast added in the copy of ingress_skid.sv for Icarus"
    fi

    models=("$root/sim/ICGx1_ASAP7_75t_L.sv" "$root/sim/fakeram_256x64.sv"
            "$root/sim/fakeregfile_64x64.sv" "$root/sim/fakeregfile_32x46.sv")
    for file in "${models[@]}"; do
        [ -f "$file" ] || fail "no model $file"
    done
}

# run_icarus NAME TOP BENCH SECONDS
# Builds and runs the bench on the copy; the run passes on a last NAME PASS line.
run_icarus() {
    local name="$1" top="$2" bench="$3" seconds="$4"
    local status verdict

    [ -f "$bench" ] || fail "no bench $bench"
    if ! iverilog -g2012 -s "$top" -o "$out/$top.vvp" "${models[@]}" "${sources[@]}" "$bench" \
            >"$out/build.log" 2>&1; then
        grep -v "sorry: constant selects\|cannot be synthesized" "$out/build.log" | head -20
        fail "the bench does not build (see $out/build.log)"
    fi

    timeout "$seconds" "$vvp" -n "$out/$top.vvp" >"$out/run.log" 2>&1
    status=$?
    grep -v "finish called\|^ERROR\|^ *Time: " "$out/run.log" | tail -40
    [ "$status" -eq 124 ] && fail "time-out after $seconds s"
    [ "$status" -eq 0 ] || fail "vvp exited with $status"
    if grep -q "^ERROR" "$out/run.log"; then
        grep "^ERROR" "$out/run.log" | head -3
        fail "$(grep -c "^ERROR" "$out/run.log") assertion messages from the RTL"
    fi
    verdict="$(grep "^$name " "$out/run.log" | tail -n 1)"
    [ "$verdict" = "$name PASS" ] || fail "the run did not pass"
}
