set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/scripts/own/scan_walk.tcl

read_db $::env(OWN_DATABASE)
set block [ord::get_db_block]
set out $::env(OWN_OUT)

# chain table: index, flops, inversions, then master/chain of each block passed
set indices [chain_indices $block]
if {[llength $indices] == 0} {
    puts "the level has no scan_in port"
    puts "SCAN NETLIST FAIL"
    exit 1
}
set table [open $out/chains.txt w]
set broken 0
for {set index 0} {$index <= [lindex $indices end]} {incr index} {
    if {$index ni $indices} {
        puts "scan_in\[$index\] is missing"
        incr broken
        continue
    }
    set chain [walk_chain $block $index]
    if {[dict get $chain error] ne ""} {
        puts "chain $index [dict get $chain error]"
        incr broken
        continue
    }
    set passes [lmap through [dict get $chain through] {
        lassign $through inst master inner
        string cat $master / $inner
    }]
    puts $table [join [list $index [llength [dict get $chain flops]] [dict get $chain inversions] {*}$passes]]
}
close $table
if {$broken > 0} {
    puts "SCAN NETLIST FAIL"
    exit 1
}

# port-only modules of the blocks with scan ports, for a block without a database
file mkdir $out/stubs
set written {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} continue
    if {[$master getName] in $written} continue
    lappend written [$master getName]
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set bit -1
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
            dict set widths $name [expr {$bit + 1}]
        }
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set stub [open $out/stubs/[$master getName].v w]
    puts $stub "module [$master getName] ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $stub "    [dict get $directions $name] $range$name;"
    }
    puts $stub "endmodule"
    close $stub
    puts "block [$master getName] passed by the chains"
}

write_verilog $out/netlist.v
puts "SCAN NETLIST DONE"
