source [file join [file dirname [info script]] common.tcl]

read_db $build/final.odb

# The top drives every port itself, so the timing view is written from the
# constraints without set_driving_cell: write_timing_model would count that
# cell's delay into every arc.
set original [open $root/constraints/$block_name.func.sdc]
set constraints [open $build/views.sdc w]
foreach line [split [read $original] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $original
close $constraints
# The kit has one set of extraction rules: the typical view reads the slow
# corner's file, which holds the same extraction.
set spef_corner [expr {$corner eq "TT" ? "SS" : $corner}]
read_spef $build/${block_name}_$spef_corner.spef
set ::clock_tree_built 1
read_constraints $build/views.sdc
set_propagated_clock [all_clocks]

# clock latency of the port registers
# The top hangs each partition's clock pin on its tree ahead of the top's
# registers by this latency, so that the partition's port registers and the
# top's registers see the clock together. Port registers are those reached
# from an input other than a clock or the scan enable, and those that reach
# an output.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
report_worst_slack -max
set sum 0.0
set count 0
set seen {}
foreach cell $port_cells {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 0} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
    incr count
}
if {$count == 0} {
    fail "no clocked port register found"
}
set handle [open $build/${block_name}_$corner.latency w]
puts $handle [format "%.1f" [expr {$sum / $count}]]
close $handle
puts [format "views: mean clock latency of %d port registers %.1f ps at %s" $count [expr {$sum / $count}] $corner]

# timing view of this corner
write_timing_model -library_name ${block_name}_$corner $build/${block_name}_$corner.lib

# The layout view keeps the wires' own shapes as obstructions, so the M6
# tracks left to the top stay open over the tile. After this session,
# scripts/flow/clear_pin_obs.py joins each pin's own wire in the pin strip to
# the pin and scripts/flow/coarse_obs.py merges the obstructions on M1 to M5
# into one shape a layer.
if {$corner eq "SS"} {
    # routing blockages
    # The windows beside each edge pin on the layers next to its own only
    # steered the partition's router, and written as obstructions they would
    # cover the pins from above and below. They are taken out of the block in
    # memory only, and the database is not written again. The corridors
    # between edge pins on the pin layer stay, so that the top keeps out of
    # the partition's strip between the pins.
    set block [ord::get_db_block]
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set removed 0
    set kept 0
    foreach obstruction [$block getObstructions] {
        if {[dict exists $pin_layers [[[$obstruction getBBox] getTechLayer] getName]]} {
            incr kept
            continue
        }
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    puts "views: $removed routing blockages beside edge pins taken out of the abstract, $kept between edge pins kept"

    write_abstract_lef -bloat_factor 0 $build/$block_name.lef
}
