# floorplan
# The outline is fixed at RTL freeze at 1:2 and derived in the plan
# (Floorplan, RTL freeze).
set outline_width 89.964
set outline_height 180.106
set aspect_limits {0.45 0.55}
set utilization_target 55
set macro_base 0.288
set macro_halo 1.0
set macro_orientations {R0 MY}
set max_plain_channel 12
# the delay memories take the south-west corner, and logic fills the rest
set logic_bands {{0 46 1000 1000} {9.5 0 1000 1000}}

# pins
# ingress on the west edge, everything else on the east, both in the middle third
set pin_rules {{in_* left 0.3333 0.6667} {* right 0.3333 0.6667}}
# Pins stand four M4 tracks apart, so that the blockages on M3 and M5 beside
# each pin (global_route.tcl) leave the edge cells room. At two tracks the
# west edge's global route overflowed by one M4 track in runs xform-r5 and
# xform-r6. The east edge's 240 pins then take 46 of its 60 um.
set pin_min_distance 4
set pin_keepout 1.2

# power grid
# M5 strap pairs every 2.7 um: at 5.4 um the tile's worst VDD drop, 1.21%
# in sign-off of tile-r4, sat on a rail 10.8 um between straps, where a strap
# beside an SRAM's halo had been left out, and the rails' drop grows with the
# square of that span.
set grid_script partition_grid.tcl
set strap_pitch 2.7
# The first strap pair stands 1.5 um from the west edge, beyond the pin
# keep-out, and the last ends 1.75 um before the east edge. At 0.3 um the
# rails' via stacks up to the straps sat just past the M3 and M5 blockages
# beside the pins, and the pins' M4 wires ran into their M3 and M4 pads:
# 564 router markers at both pin edges in run xform-r7.
set strap_offset 1.5
# The delay memories' supply pins are M4 bars across their 6.08 and 8.36 um
# widths, which the core's straps cross two or three times per rail: in
# xform-r4 the drop peaked at the 32-deep memory at 1.40% against 1%. Their
# own M5 strap pairs join each bar to the M6 wires. Sign-off feeds a memory's
# current into the middle of every bar, so at 1.35 um the one or two pairs
# nearest the middle carried most of it, over single VIA56 cuts, and the
# drop stayed at 1.48% in xform-r9.
set macro_strap_pitch 0.675

# routing
# the top owns every third M6 track, those at 0.016 um in each 0.192 um, so
# the transform keeps the tracks at 0.080 and 0.144
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6
set m6_track_pitch 0.192
set m6_track_offsets {0.080 0.144}

# placement
set place_density 0.66

# scan
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}}
set max_chain_length 400
