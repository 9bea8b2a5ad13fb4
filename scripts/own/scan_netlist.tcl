set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/scripts/own/scan_walk.tcl

read_db $::env(OWN_DATABASE)
set block [ord::get_db_block]
set out $::env(OWN_OUT)

# chain table for the testbench, one word a chain: length, then the inversion parity
set indices [chain_indices $block]
if {[llength $indices] == 0} {
    puts "the level has no scan_in port"
    puts "SCAN NETLIST FAIL"
    exit 1
}
set words [open $out/chains.mem w]
set broken 0
for {set index 0} {$index <= [lindex $indices end]} {incr index} {
    if {$index ni $indices} {
        puts "scan_in\[$index\] is missing"
        incr broken
        puts $words 00000000
        continue
    }
    set chain [walk_chain $block $index]
    if {[dict get $chain error] ne ""} {
        puts "chain $index [dict get $chain error]"
        incr broken
    }
    if {[llength [dict get $chain through]] > 0} {
        puts "chain $index passes [join [dict get $chain through] {, }], whose flops this netlist does not hold"
        incr broken
    }
    set length [llength [dict get $chain flops]]
    set parity [expr {[dict get $chain inversions] % 2}]
    puts $words [format %08x [expr {$length * 2 + $parity}]]
}
close $words
if {$broken > 0} {
    puts "SCAN NETLIST FAIL"
    exit 1
}

write_verilog $out/netlist.v
puts "SCAN NETLIST DONE"
