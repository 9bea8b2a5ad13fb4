source [file join [file dirname [info script]] common.tcl]

read_db $build/global_route.odb
use_cells

# detailed route
# The last violations sit where the router cannot clear them (pins beside a
# macro edge or a supply strap), and on this tile they stayed at about ten
# after 20 passes while each later pass took three minutes. Routing stops
# after 20 passes, and what is left is reported.
detailed_route -droute_end_iter 20 -output_drc $build/detail_route.drc.rpt -output_maze $build/detail_route.maze.log \
    -drc_report_iter_step 5 -verbose 1
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
write_db $build/routed.odb
