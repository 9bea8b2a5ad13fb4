source [file join [file dirname [info script]] common.tcl]

read_db $build/placed.odb
use_cells

# The top drives every port itself, so the views come from the constraints
# without set_driving_cell: write_timing_model would count that cell's delay
# into every arc.
set original [open $root/constraints/$block_name.func.sdc]
set constraints [open $build/abstract.sdc w]
foreach line [split [read $original] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $original
close $constraints
read_constraints $build/abstract.sdc
estimate_parasitics -placement

# timing view of this corner
write_timing_model -library_name ${block_name}_$corner $build/${block_name}_$corner.lib

# The layout view blocks the block's layers whole, so the top keeps to M7
# over it until a routed view hands over the free M6 tracks.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$block_name.lef
}
