source [file join [file dirname [info script]] common.tcl]

read_db $build/floorplan.odb
use_cells

# grid
source $flow_dir/$grid_script

# supply connections
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/pdn_$net.rpt} message]} {
        fail "$net grid: $message"
    }
}

write_db $build/pdn.odb
