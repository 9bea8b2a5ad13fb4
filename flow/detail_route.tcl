source [file join [file dirname [info script]] common.tcl]

read_db $build/global_route.odb
use_cells

# detailed route
detailed_route -output_drc $build/detail_route.drc.rpt -output_maze $build/detail_route.maze.log \
    -drc_report_iter_step 5 -verbose 1
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
write_db $build/routed.odb
