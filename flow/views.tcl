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
read_spef $build/${block_name}_$corner.spef
set ::clock_tree_built 1
read_constraints $build/views.sdc
set_propagated_clock [all_clocks]

# timing view of this corner
write_timing_model -library_name ${block_name}_$corner $build/${block_name}_$corner.lib

# The layout view keeps the wires' own shapes as obstructions, so the M6
# tracks left to the top stay open over the tile.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_factor 0 $build/$block_name.lef
}
