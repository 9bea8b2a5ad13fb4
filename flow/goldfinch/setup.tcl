# floorplan
# The outline is set around the partitions' views in outline.tcl. The top
# has no utilization target: its cells fill the spine and the areas beside
# the transform.
set utilization_target ""
set aspect_limits {1.15 1.25}
set edge_channel 4.0
set partition_channel 10.0
set spine_height 28.0
set macro_halo 1.0
set macro_orientations {R0 MX}
set max_plain_channel 12

# pins
# ingress west and reports east, both at the spine, AHB north above the
# transform, clocks, resets and scan south
set pin_rules {{in_* left 0.3333 0.6667} {rpt_* right 0.3333 0.6667} {ahb_* top 0 0.25} {* bottom 0 1}}

# power grid
# M5 strap pairs every 5.4 um; the edge pins keep clear of them (floorplan.tcl)
set grid_script goldfinch/grid.tcl
set strap_pitch 5.4
set strap_offset 0.3

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# buffers at the root of the register tree, behind the partitions' taps on
# the trunk (cts.tcl)
set root_delay_stages 2
set top_layer M7
# port buffers beside the chip-facing pins (repair.tcl)
set port_buffers_at_pins 1

# placement
set place_density 0.60

# scan
# ports 0 to 79 belong to the partitions' chains
set scan_chains {core_clk {80 81 82 83 84 85 86 87 88 89 90} fabric_clk {91}}
set max_chain_length 400
