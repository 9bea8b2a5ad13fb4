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
# The block's clock is not built yet, so the model's clock tree path holds
# the delay of the unbuffered clock net, some 6 ns, and the top reads its
# output arcs as that much early. The path is dropped, and the arcs count
# from an ideal clock as the top's own registers do until the trees exist.
set view $build/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$corner $view
set handle [open $view]
set text [read $handle]
close $handle
set dropped [regsub -all {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}} $text {} text]
if {$dropped != 2 || [string match *clock_tree_path* $text]} {
    fail "$view: expected one minimum and one maximum clock tree path, dropped $dropped"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle

# The layout view blocks the block's layers whole, so the top keeps to M7
# over it until a routed view hands over the free M6 tracks.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$block_name.lef
}
