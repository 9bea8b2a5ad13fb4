source [file join [file dirname [info script]] corners.tcl]

read_db $build/cts.odb
read_built_constraints $root/constraints/$block_name.func.sdc
use_cells
set_wire_rc -clock -layer M5

# The functional SDC holds scan_en at 0, which keeps the shift paths out of
# hold repair. The case is lifted here, so that scan chains are repaired too.
unset_case_analysis [get_ports scan_en]

# repair at the slow and fast corners
# Hold is repaired with 10 ps to spare, because hold inside the tile reads a
# few picoseconds worse in flat timing of the top than alone.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 10 -setup_margin 5

# legal placement
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/repair_placement.rpt} message]} {
    fail "check_placement: $message"
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
check_constraints
report_stage repair
write_db $build/repaired.odb
