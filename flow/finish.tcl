source [file join [file dirname [info script]] common.tcl]

read_db $build/eco.odb
use_cells

# fill
# Plain fillers of every threshold in use, since each threshold has its own
# implant, and decap cells placed after routing can break the spacing to wires.
set fillers {}
foreach vt [concat $::env(FLOW_VTS) $::env(REPAIR_VTS)] {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $build/fill_placement.rpt} message]} {
    fail "check_placement: $message"
}

# unfilled sites
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
puts [format "fill: rows %.1f%% covered" [expr {100.0 * $cells / $rows}]]

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/$block_name.v
