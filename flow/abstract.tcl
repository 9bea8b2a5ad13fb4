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

# layout view
# The view blocks the block's layers whole. On M6 the one obstruction is
# replaced by one strip over each pair of the block's own tracks, so the
# top's router sees every third track free across the block.
if {$corner eq "SS"} {
    set lef $build/$block_name.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set handle [open $lef]
    set whole [read $handle]
    close $handle
    set split [string first "\n  OBS\n" $whole]
    set text [string range $whole $split end]
    set pattern {(\n *LAYER M6 ;\n) *RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;\n}
    if {$split < 0 || ![regexp $pattern $text -> layer x0 y0 x1 y1]} {
        fail "$lef has no single M6 obstruction to split"
    }
    set strips {}
    set low [expr {[lindex [lsort -real $m6_track_offsets] 0] - 0.016}]
    set high [expr {[lindex [lsort -real $m6_track_offsets] end] + 0.016}]
    for {set base 0.0} {$base + $low < $y1} {set base [expr {$base + $m6_track_pitch}]} {
        set bottom [expr {max($y0, $base + $low)}]
        set top [expr {min($y1, $base + $high)}]
        if {$top > $bottom} {
            append strips [format "     RECT  %s %.3f %s %.3f ;\n" $x0 $bottom $x1 $top]
        }
    }
    regsub $pattern $text "\\1$strips" text
    set handle [open $lef w]
    puts -nonewline $handle [string range $whole 0 [expr {$split - 1}]]$text
    close $handle
}
