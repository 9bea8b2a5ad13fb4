# writes a copy of a placed database in which the middle flop of chain 7
# has SE tied low, so the chain walks whole but cannot shift
set root [file normalize [file join [file dirname [info script]] .. .. .. ..]]
source $root/scripts/own/scan_walk.tcl

read_db $::env(OWN_DATABASE)
set block [ord::get_db_block]

set low NULL
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set low [[$inst findITerm L] getNet]
        break
    }
}
if {$low eq "NULL"} {
    error "no tie-low cell in the block"
}

set flops [dict get [walk_chain $block 7] flops]
set flop [lindex $flops [expr {[llength $flops] / 2}]]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "SE of [$flop getName] tied low"

write_db $::env(OWN_FAULT_OUT)
