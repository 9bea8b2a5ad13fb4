# floorplan
# The outline is fixed at RTL freeze and derived in the plan (Floorplan, RTL
# freeze). Its width holds five macro columns and three 12 um channels, with
# 2.44 um left between the back-to-back columns 3 and 4, and 492 rows give
# the core area that the freeze netlist needs at 52%.
set outline_width 122.04
set outline_height 133.126
set aspect_limits {0.90 1.10}
set utilization_target 52
set sram_base 0.288
set macro_halo 1.0
set sram_channel 12.0
set logic_bands {{0 84.288 122.04 1000}}
set macro_orientations {R0 MY}
set max_plain_channel 12

# pins
# every port sits on the north edge, in its middle third
set pin_rules {{* top 0.3333 0.6667}}
set pin_keepout 1.2

# power grid
# M5 strap pairs every 2.7 um: at 5.4 um the tile's worst VDD drop, 1.21%
# in sign-off of tile-r4, sat on a rail 10.8 um between straps, where a strap
# beside an SRAM's halo had been left out, and the rails' drop grows with the
# square of that span.
set grid_script partition_grid.tcl
set strap_pitch 2.7
set strap_offset 0.3

# routing
# the top owns every third M6 track, those at 0.016 um in each 0.192 um, so
# the tile keeps the tracks at 0.080 and 0.144
set signal_layers M2-M6
# The clock routes on M5 and M6 only. Over the SRAMs, whose obstructions
# reach M4, M6 is the only horizontal layer; with M4 allowed, the global
# router took a tree net from the channel at x = 67 um to leaf buffers east
# of the SRAMs at x = 105 um round them on M4, 157 ps of wire at SS, and
# the clutter filter's registers behind it were clocked up to 240 ps after
# their neighbours (hold -166.8 ps at global route).
set clock_layers M5-M6

# A branch net of the tree whose loads lie more than this far from its
# driver in all, in um, gets repeaters at its far loads (cts.tcl).
set branch_star_limit 500.0
set top_layer M6
set m6_track_pitch 0.192
set m6_track_offsets {0.080 0.144}

# placement
set place_density 0.64

# scan
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set max_chain_length 400
