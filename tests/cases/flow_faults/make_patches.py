"""Writes the flow fault cases as patches against the current flow files.

Each case changes one line of a committed file, and tests/flow_faults.sh
expects the stage or check named there to stop on it. Run from the
repository root: python3 tests/cases/flow_faults/make_patches.py
"""
import difflib
import pathlib

CASES = [
    ("unconstrained_endpoint", "constraints/bank_tile.func.sdc",
     "detections are left without an output delay",
     ["set_output_delay {*}$outside -max 612 [get_ports {det_* sts_*}]",
      "set_output_delay {*}$outside -min 0 [get_ports {det_* sts_*}]"],
     ["set_output_delay {*}$outside -max 612 [get_ports sts_*]",
      "set_output_delay {*}$outside -min 0 [get_ports sts_*]"]),
    ("unmatched_constraint", "constraints/bank_tile.func.sdc",
     "an input delay on ports that do not exist",
     ["set_input_delay {*}$outside -min 0 [get_ports brq_*]"],
     ["set_input_delay {*}$outside -min 0 [get_ports brq_*]",
      "set_input_delay {*}$outside -max 612 [get_ports cfg_*]"]),
    ("illegal_macro", "flow/bank_tile/floorplan.tcl",
     "a corner-turn SRAM column is placed R180",
     ["foreach {orient gap} [list MY $sram_channel R0 0 MY $sram_channel R0 $back_gap MY $sram_channel] {"],
     ["foreach {orient gap} [list R180 $sram_channel R0 0 MY $sram_channel R0 $back_gap MY $sram_channel] {"]),
    ("offtrack_macro", "flow/bank_tile/floorplan.tcl",
     "the second SRAM row starts off the M4 track grid",
     ["set row_height 42.288"], ["set row_height 42.27"]),
    ("unconnected_supply", "flow/partition_grid.tcl",
     "the ground pins are connected under a name no cell has",
     ["add_global_connection -net VSS -pin_pattern {^VSS$} -ground"],
     ["add_global_connection -net VSS -pin_pattern {^GND$} -ground"]),
    ("check_utilization", "flow/bank_tile/setup.tcl",
     "the utilization target is 40%",
     ["set utilization_target 52"], ["set utilization_target 40"]),
    ("check_pin_side", "flow/bank_tile/setup.tcl",
     "the pins are expected on the west edge",
     ["set pin_rules {{* top 0.3333 0.6667}}"], ["set pin_rules {{* left 0.3333 0.6667}}"]),
    ("check_orientation", "flow/bank_tile/setup.tcl",
     "only R0 is allowed for macros",
     ["set macro_orientations {R0 MY}"], ["set macro_orientations {R0}"]),
    ("check_channel", "flow/bank_tile/setup.tcl",
     "plain channels are held to 5 um",
     ["set max_plain_channel 12"], ["set max_plain_channel 5"]),
    ("check_routing_layer", "flow/bank_tile/setup.tcl",
     "the tile's top layer is M5",
     ["set top_layer M6"], ["set top_layer M5"]),
    ("check_m6_reservation", "flow/bank_tile/setup.tcl",
     "the tile keeps the reserved M6 tracks",
     ["set m6_track_offsets {0.080 0.144}"], ["set m6_track_offsets {0.016 0.080}"]),
    ("check_chain_length", "flow/bank_tile/setup.tcl",
     "chains are held to 250 flops",
     ["set max_chain_length 400"], ["set max_chain_length 250"]),
    ("check_outline", "flow/bank_tile/setup.tcl",
     "the planned outline is the tile's earlier 112.05 x 144.736 um",
     ["set outline_width 122.04", "set outline_height 133.126"],
     ["set outline_width 112.05", "set outline_height 144.736"]),
    ("check_aspect", "flow/bank_tile/setup.tcl",
     "the tile is held to the top's aspect limits",
     ["set aspect_limits {0.90 1.10}"], ["set aspect_limits {1.15 1.25}"]),
]


def main():
    root = pathlib.Path(__file__).resolve().parents[3]
    out = pathlib.Path(__file__).resolve().parent
    for name, path, reason, old, new in CASES:
        before = (root / path).read_text().splitlines(keepends=True)
        lines = [line.rstrip("\n") for line in before]
        for index in range(len(lines)):
            if lines[index:index + len(old)] == old:
                break
        else:
            raise SystemExit(f"make_patches: {path} has no '{old[0]}' for {name}")
        after = before[:index] + [line + "\n" for line in new] + before[index + len(old):]
        diff = difflib.unified_diff(before, after, f"a/{path}", f"b/{path}", n=3)
        (out / f"{name}.patch").write_text(f"deliberate test bug: {reason}\n\n" + "".join(diff))
        print(f"{name}.patch")


if __name__ == "__main__":
    main()
