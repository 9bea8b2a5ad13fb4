set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/own/scan_walk.tcl
set failures {}

proc complain {message} {
    lappend ::failures $message
    puts "finding: $message"
}

if {![info exists ::env(OWN_DATABASE)] || ![file exists $::env(OWN_DATABASE)]} {
    puts "no database given in OWN_DATABASE"
    puts "VT SCAN FAIL"
    exit 1
}
read_db $::env(OWN_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "the database holds no block"
    puts "VT SCAN FAIL"
    exit 1
}
puts "level [$block getName], database $::env(OWN_DATABASE)"

# threshold-voltage flavours
# Physical-only cells (taps, fillers, end caps) are left out of the count.
set flavours [dict create SL 0 L 0 R 0]
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_FEEDTHRU}} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        complain "cell [$inst getName] has master [$master getName] with no flavour suffix"
        continue
    }
    dict incr flavours $flavour
}
set cells [expr {[dict get $flavours SL] + [dict get $flavours L] + [dict get $flavours R]}]
if {$cells == 0} {
    complain "no standard cell found"
    set cells 1
}
foreach flavour {SL L R} {
    puts [format "%-3s %7d cells %5.1f%%" $flavour [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
puts "    $physical physical-only cells not counted"
set slvt_limit 28.0
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$slvt_share > $slvt_limit} {
    complain [format "SLVT is %.1f%% of %d cells, above %.0f%%" $slvt_share $cells $slvt_limit]
}

# scan chains
set max_length 400
set stages [synchronizer_stages $root]
puts "[llength $stages] synchronizer first stages in the RTL: [join $stages {, }]"
set indices [chain_indices $block]
if {[llength $indices] == 0} {
    complain "the level has no scan_in port"
}
set on_chains 0
puts "chain  flops  clocks  last flop"
foreach index $indices {
    set chain [walk_chain $block $index]
    set flops [dict get $chain flops]
    set length [llength $flops]
    incr on_chains $length
    set last [expr {$length > 0 ? [[lindex $flops end] getName] : "-"}]
    puts [format "%5d  %5d  %-6s  %s" $index $length [join [dict get $chain clocks] ,] $last]
    foreach through [dict get $chain through] {
        lassign $through inst master inner
        puts "       passes chain $inner of $inst ($master)"
    }

    if {[dict get $chain error] ne ""} {
        complain "chain $index [dict get $chain error]"
        continue
    }
    if {$length == 0 && [llength [dict get $chain through]] == 0} {
        complain "chain $index holds no flop"
    }
    if {$length > $max_length} {
        complain "chain $index holds $length flops, more than $max_length"
    }
    if {[llength [dict get $chain clocks]] > 1} {
        complain "chain $index mixes clocks [join [dict get $chain clocks] {, }]"
    }
    if {"unknown" in [dict get $chain clocks] || "none" in [dict get $chain clocks]} {
        complain "chain $index holds a flop whose clock port was not found"
    }
    if {$length > 0 && [is_first_stage $last $stages]} {
        complain "chain $index ends on the synchronizer first stage $last"
    }
}

# A net named like a scan port but not on it is joined to the port in any
# netlist written from the database.
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
        complain "net [$namesake getName] is not on port [$bterm getName], which a written netlist joins to it"
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "$on_chains of $scan_flops scan flops on [llength $indices] chains"
if {$on_chains != $scan_flops} {
    complain "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}

if {[llength $failures] == 0} {
    puts "VT SCAN PASS"
} else {
    puts "[llength $failures] findings"
    puts "VT SCAN FAIL"
}
