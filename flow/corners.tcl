# slow and fast corners in one session
# common.tcl reads the slow corner's files without -corner, which a session
# with several corners refuses. Each read is repeated here for every corner,
# with the corner's name put in place of SS in the file name: _SS_ in the
# kit's files, _SS.lib in the partitions' views.
define_corners SS FF
rename read_liberty read_liberty_corner
proc read_liberty {file} {
    foreach corner {SS FF} {
        read_liberty_corner -corner $corner [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $file]
    }
}
set ::env(CORNER) SS
source [file join [file dirname [info script]] common.tcl]
rename read_liberty {}
rename read_liberty_corner read_liberty

# constraints after the tree
# The port budgets count from the mean clock arrival once the tree is built.
proc read_built_constraints {file} {
    set ::clock_tree_built 1
    read_constraints $file
    set_propagated_clock [all_clocks]
}
