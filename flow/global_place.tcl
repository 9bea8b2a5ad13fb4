source [file join [file dirname [info script]] common.tcl]

read_db $build/pdn.odb
read_constraints $root/constraints/$block_name.func.sdc
use_cells

# global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
set block [ord::get_db_block]

# synchronizers kept together
# A synchronizer's first stage has one input, from another clock or an
# asynchronous pin. In run top-r2 the placer pulled the first stages of both
# reset synchronizers to their pins on the south edge, 150 um and 322 um
# from their second stages, which left the two stages' clock pins up to
# 220 ps apart and their scan hops behind hold chains of 15 buffers. Each
# first stage more than 5 um from its second stage is put on it here, ahead
# of scan stitching and legalization.
set limit [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.stage1_reg$} [$inst getName] -> base]} continue
    set second [$block findInst $base.stage2_reg]
    if {$second eq "NULL"} continue
    lassign [$inst getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) > $limit} {
        $inst setLocation $x2 $y2
        incr moved
    }
}
puts "global_place: $moved synchronizer first stages put on their second stages"

# scan chains
# Flops of one clock are ordered along rows of 5.4 um, alternating in x, and
# cut into that clock's chains in turn. A chain must not end on the first
# stage of a synchronizer, so such a flop trades places with the one before.
set band [expr {round(5.4 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach {clock indices} $scan_chains {
    set flops {}
    foreach inst [all_registers -clock $clock -cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {![string match SDFH* [[$db_inst getMaster] getName]]} continue
        lassign [$db_inst getLocation] x y
        set row [expr {$y / $band}]
        lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $db_inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $indices]
    set total [llength $flops]
    if {$total == 0} {
        fail "no scan flop is clocked by $clock"
    }

    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set members [lmap entry [lrange $flops $start [expr {$end - 1}]] {lindex $entry 2}]
        set start $end
        if {[llength $members] > $max_chain_length} {
            fail "chain [lindex $indices $chain] would hold [llength $members] flops"
        }
        if {[llength $members] > 1 && [regexp {(^|\.)stage1_reg$} [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set index [lindex $indices $chain]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set previous [$scan_in getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The RTL ties scan_out low, so its old driver is removed once unloaded.
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous

        # A tie net that also feeds other pins keeps the port's name, which a
        # written netlist then joins to the port, so it is renamed.
        if {$old ne "NULL" && [$old getName] eq [$scan_out getName]} {
            $old rename "scan_tie_$index"
        }
        while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1
               && [[lindex [$old getITerms] 0] isOutputSignal]} {
            set driver [[lindex [$old getITerms] 0] getInst]
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
        }
    }
}
check_constraints

# electrical repair, so that the stage's timing is worth reading
# The functional SDC holds scan_en at 0, which hides its fanout from the
# resizer, so the case is lifted while the nets are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal positions, so that keep-outs can be judged at this stage
detailed_placement
estimate_parasitics -placement

report_stage global_place
write_db $build/global_place.odb
