source [file join [file dirname [info script]] common.tcl]

read_db $build/routed.odb
use_cells

# antennas
# The kit's technology file has no antenna rules and its library no diode,
# so the check is kept as a stop: any violation ends the stage.
set violations [check_antennas -report_file $build/antenna.rpt]
if {$violations != 0} {
    fail "$violations antenna violations, see $build/antenna.rpt"
}
puts "antenna: 0 violations"
write_db $build/antenna.odb
