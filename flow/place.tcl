source [file join [file dirname [info script]] common.tcl]

read_db $build/global_place.odb
read_constraints $root/constraints/$block_name.func.sdc
use_cells

# repair at the slow corner
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# detailed placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build/check_placement.rpt} message]} {
    fail "check_placement: $message"
}

# slow corner timing
estimate_parasitics -placement
check_constraints
report_stage place
write_db $build/placed.odb

# congestion estimate
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$top_layer 0.3
global_route -allow_congestion -verbose -congestion_report_file $build/place.congestion.rpt

