source [file join [file dirname [file dirname [file normalize [info script]]]] flow corners.tcl]

read_db $::env(START)
use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]
source $::env(CHANGES)

# start state
# Fill is left out of the comparison: it is taken off here and placed again
# once the new cells are in.
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells at the start"
global_route -start_incremental

# names in the database escape bus brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# new nets
set nets {}
proc new_net {name} {
    if {![dict exists $::nets $name]} {
        set net [$::block findNet eco_clear_$name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block eco_clear_$name]
        }
        dict set ::nets $name $net
    }
    return [dict get $::nets $name]
}

# new cells
# Combinational cells are named after the ECO; registers keep the names that
# synthesis gave them, so that the comparisons pair them with the RTL. Every
# register becomes a scan flop, as at the floorplan.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set created {}
set registers {}
foreach entry $eco_cells {
    lassign $entry name master outputs
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
        lappend registers $inst
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] eco_clear_[string trim $name _]]
    }
    if {$inst eq "NULL"} {
        fail "cannot create $name of $master"
    }
    dict set created $name $inst
    foreach {pin net} $outputs {
        [$inst findITerm $pin] connect [new_net $net]
    }
}
puts "eco: [dict size $created] cells created, [llength $registers] of them registers"

# equivalent nets
# A base net is named by its synthesis driver, its name or one of its loads,
# in that order, since the flow takes synthesis buffers out. It may also
# have been buffered since synthesis, and each buffered copy carries the
# same signal. All copies through buffers are collected, and a
# new pin is later joined to the copy nearest to it.
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $copies} {
                lappend copies $out
            }
        }
    }
    return $copies
}

proc base_net {references} {
    foreach reference $references {
        lassign $reference kind name pin
        if {$kind eq "port"} {
            set bterm [$::block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                return [$bterm getNet]
            }
        } elseif {$kind eq "net"} {
            set net [$::block findNet [db_name $name]]
            if {$net ne "NULL"} {
                return $net
            }
        } else {
            set inst [$::block findInst [db_name $name]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    return NULL
}

# connections of new cell inputs, resolved to base nets or new nets
set joins {}
foreach entry $eco_inputs {
    lassign $entry name pin kind target
    set inst [dict get $created $name]
    if {$pin eq "CLK"} {
        dict set clock_domain [$inst getName] [lindex $target 0 1]
        continue
    }
    switch $kind {
        new {
            [$inst findITerm $pin] connect [new_net $target]
        }
        base {
            set net [base_net $target]
            if {$net eq "NULL"} {
                fail "no base net for $name/$pin"
            }
            lappend joins [$inst findITerm $pin] [buffered_copies $net]
        }
        const {
            fail "$name/$pin is tied to $target, which the ECO does not build"
        }
    }
}

# base pins moved onto new nets
set moved_pins {}
foreach entry $eco_rewires {
    lassign $entry name pin kind target
    if {$kind ne "new"} {
        fail "$name/$pin moves to a base net, which the ECO does not expect"
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        fail "base cell $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [new_net $target]
    lappend moved_pins $name/$pin [expr {$old eq "NULL" ? "" : [$old getName]}]
}
puts "eco: [expr {[llength $moved_pins] / 2}] base pins moved"

# placement
# Each new cell goes to a free site nearest the mean of the pins it connects
# to, with one free site on either side, since a cell that abutted a queue
# flop left a pin without an access point in an earlier ECO (DRT-1231). No
# start cell moves. Cells that drive only new cells are placed after them.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_points {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} continue
        set point [pin_point $iterm]
        if {$point ne {}} {
            lappend points $point
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

proc free_spot {x y width} {
    set best {}
    set best_distance {}
    set pad $::site_width
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set distance_y [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$best_distance ne {} && $distance_y >= $best_distance} continue
        set taken [lsort -integer -index 0 [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]]
        set origin [$box xMin]
        set want [expr {$x - $width / 2}]
        # candidate gaps between occupied pieces
        set cursor $origin
        foreach piece [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $piece low high
            set gap_low [expr {$cursor + ($cursor > $origin ? $pad : 0)}]
            set gap_high [expr {min($low, [$box xMax]) - ($low < [$box xMax] ? $pad : 0)}]
            if {$gap_high - $gap_low >= $width} {
                set spot [expr {min(max($want, $gap_low), $gap_high - $width)}]
                set spot [expr {$origin + (($spot - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$spot + $width <= $gap_high} {
                    set distance [expr {abs($spot + $width / 2 - $x) + $distance_y}]
                    if {$best_distance eq {} || $distance < $best_distance} {
                        set best [list $spot $row_y [$row getOrient]]
                        set best_distance $distance
                    }
                }
            }
            set cursor [expr {max($cursor, $high)}]
        }
    }
    return $best
}

# first estimates: each net pulls a cell toward the mean of its placed pins,
# a base net joined through its buffered copies toward the copy pin nearest
# the cell, and a net between new cells toward the other cells' estimates
proc mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc nearest {points here} {
    set best {}
    set best_distance {}
    foreach point $points {
        set d [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$best_distance eq {} || $d < $best_distance} {
            set best $point
            set best_distance $d
        }
    }
    return $best
}

set new_cells [dict values $created]
set join_points {}
foreach {iterm copies} $joins {
    set points {}
    foreach copy $copies {
        lappend points {*}[net_points $copy NULL]
    }
    dict lappend join_points [$iterm getInst] $points
}
set all_points {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend all_points {*}[net_points $net $inst]
        }
    }
}
set centre [mean $all_points]
set estimate {}
foreach inst $new_cells {
    dict set estimate $inst $centre
}
for {set iteration 0} {$iteration < 30} {incr iteration} {
    foreach inst $new_cells {
        set here [dict get $estimate $inst]
        set pulls {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set points {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $estimate $other_inst]} {
                    lappend points [dict get $estimate $other_inst]
                } else {
                    set point [pin_point $other]
                    if {$point ne {}} {
                        lappend points $point
                    }
                }
            }
            if {[llength $points] > 0} {
                lappend pulls [mean $points]
            }
        }
        if {[dict exists $join_points $inst]} {
            foreach points [dict get $join_points $inst] {
                if {[llength $points] > 0} {
                    lappend pulls [nearest $points $here]
                }
            }
        }
        if {[llength $pulls] > 0} {
            dict set estimate $inst [mean $pulls]
        }
    }
}

# legal sites, cells with the most placed neighbours first
foreach inst $new_cells {
    lassign [dict get $estimate $inst] x y
    set spot [free_spot [expr {round($x)}] [expr {round($y)}] [[$inst getMaster] getWidth]]
    if {$spot eq {}} {
        fail "no free site for [$inst getName]"
    }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
    puts [format "eco: %s placed at (%.2f, %.2f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# base nets joined at the nearest copy
proc distance {inst net} {
    set here [pin_point [lindex [$inst getITerms] 0]]
    set best {}
    foreach point [net_points $net $inst] {
        set d [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$best eq {} || $d < $best} {
            set best $d
        }
    }
    return $best
}

# A copy that only feeds buffers is skipped where a leaf copy exists, so
# that a new pin never lands on the trunk of a buffer tree.
proc leaf_copies {copies} {
    set leaves {}
    foreach net $copies {
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 1
            }
        }
        if {!$trunk} {
            lappend leaves $net
        }
    }
    return [expr {[llength $leaves] > 0 ? $leaves : $copies}]
}

foreach {iterm copies} $joins {
    set inst [$iterm getInst]
    set copies [leaf_copies $copies]
    set best [lindex $copies 0]
    set best_distance [distance $inst $best]
    foreach net [lrange $copies 1 end] {
        set d [distance $inst $net]
        if {$d ne {} && ($best_distance eq {} || $d < $best_distance)} {
            set best $net
            set best_distance $d
        }
    }
    $iterm connect $best
}

# clocks
# A new register hangs on the nearest leaf net of its own clock's tree, found
# by walking buffers up from the nets that clock registers.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0} continue
    set tree [clock_root $net]
    if {$tree ne {}} {
        dict lappend leaves $tree $net
    }
}
foreach inst $registers {
    set domain [dict get $clock_domain [$inst getName]]
    if {![dict exists $leaves $domain]} {
        fail "no leaf net of $domain"
    }
    set best {}
    set best_distance {}
    foreach net [dict get $leaves $domain] {
        set d [distance $inst $net]
        if {$d ne {} && ($best_distance eq {} || $d < $best_distance)} {
            set best $net
            set best_distance $d
        }
    }
    [$inst findITerm CLK] connect $best
    puts [format "eco: %s clocked from %s, %.1f um away" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# scan
# A new register joins the chain of its clock at the chain flop nearest to
# it, between that flop and its successor. A scan hop may run through hold
# buffers, which then follow the new flop.
set chain_index {}
foreach {clock indices} $scan_chains {
    foreach index $indices {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set members {}
        set end ""
        for {set step 0} {$step < 1000} {incr step} {
            set next {}
            set frontier [buffered_copies $net]
            foreach copy $frontier {
                foreach iterm [$copy getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next [$iterm getInst]
                    }
                }
                foreach bterm [$copy getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        set end [$bterm getName]
                    }
                }
            }
            if {$next eq {}} break
            lappend members $next
            set net [[$next findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$index\]"} {
            fail "chain $index does not end at its scan_out"
        }
        dict set chain_index $index [list $clock $members]
    }
}
foreach inst $registers {
    set domain [dict get $clock_domain [$inst getName]]
    set best {}
    set best_distance {}
    dict for {index entry} $chain_index {
        lassign $entry clock members
        if {$clock ne $domain || [llength $members] >= $max_chain_length} continue
        set here [pin_point [lindex [$inst getITerms] 0]]
        foreach member $members {
            set there [pin_point [lindex [$member getITerms] 0]]
            set d [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
            if {$best_distance eq {} || $d < $best_distance} {
                set best [list $index $member]
                set best_distance $d
            }
        }
    }
    if {$best eq {}} {
        fail "no chain of $domain with room for [$inst getName]"
    }
    lassign $best index member
    set hop [[$member findITerm QN] getNet]
    # the load on the hop that leads to the successor's SI
    set successor_pin {}
    foreach iterm [$hop getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "SI"} {
            set successor_pin $iterm
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            foreach copy [buffered_copies [[[$iterm getInst] findITerm Y] getNet]] {
                foreach load [$copy getITerms] {
                    if {[[$load getMTerm] getName] eq "SI"} {
                        set successor_pin $iterm
                    }
                }
                foreach bterm [$copy getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        set successor_pin $iterm
                    }
                }
            }
        }
    }
    set out [[$inst findITerm QN] getNet]
    if {$successor_pin ne {}} {
        $successor_pin disconnect
        $successor_pin connect $out
    } else {
        foreach bterm [$hop getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                $bterm disconnect
                $bterm connect $out
            }
        }
    }
    [$inst findITerm SI] connect $hop
    lassign [dict get $chain_index $index] clock members
    set position [lsearch $members $member]
    dict set chain_index $index [list $clock [linsert $members [expr {$position + 1}] $inst]]
    puts "eco: [$inst getName] joins chain $index after [$member getName], [llength [lindex [dict get $chain_index $index] 1]] flops"
}

# scan enable at the nearest copy
foreach inst $registers {
    set best {}
    set best_distance {}
    foreach net [leaf_copies [buffered_copies $scan_enable]] {
        set d [distance $inst $net]
        if {$d ne {} && ($best_distance eq {} || $d < $best_distance)} {
            set best $net
            set best_distance $d
        }
    }
    [$inst findITerm SE] connect $best
}

# every new pin connected
foreach inst [dict values $created] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# base cells left without a load stay in place, since no start cell is removed
set unloaded {}
foreach {pin old} $moved_pins {
    set net [$block findNet $old]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend unloaded [[$iterm getInst] getName]
            }
        }
    }
}
set unloaded [lsort -unique $unloaded]
puts "eco: [llength $unloaded] base cells left without a load: $unloaded"

# routing of the changed nets
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [concat [$net getITerms] [$net getBTerms]]] >= 2} {
        lappend changed_nets [$net getName]
    }
}
puts "eco: [llength $changed_nets] nets to route: $changed_nets"

proc route_changed {} {
    if {[catch {detailed_route -droute_end_iter 30 -output_drc $::build/eco.drc.rpt -verbose 1} message]} {
        fail "detailed_route: $message"
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations != 0} {
        fail "$violations routing violations, see $::build/eco.drc.rpt"
    }
    if {![design_is_routed -verbose]} {
        fail "nets without a wire after the ECO route"
    }
}
route_changed
write_db $build/eco_routed.odb

# timing on the extracted wires
# Each wire is copied before extraction and put back after it, because the
# router reads an extracted wire back as pieces that miss their pins.
proc extract_routed {spef} {
    set saved {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbWire_create $::block]
        $copy append $wire
        lappend saved $net $copy
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    foreach {net copy} $saved {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

proc corner_slacks {stage} {
    set slacks {}
    foreach corner {SS FF} {
        foreach delay {max min} {
            set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            set slack [expr {$path_end eq "" ? 1e6 : [get_property $path_end slack]}]
            puts [format "%s: %s %s slack %.1f ps" $stage $corner $delay $slack]
            dict set slacks $corner $delay $slack
        }
    }
    return $slacks
}

# The start cells keep their sizes and places, so repair may only add cells.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

for {set round 1} {1} {incr round} {
    extract_routed $build/eco_round$round.spef
    if {$round == 1} {
        read_built_constraints $root/constraints/$block_name.func.sdc
        free_scan_en
    }
    set slacks [corner_slacks eco_round$round]
    set setup [expr {min([dict get $slacks SS max], [dict get $slacks FF max])}]
    set hold [expr {min([dict get $slacks SS min], [dict get $slacks FF min])}]
    set slews [sta::max_slew_violation_count]
    puts [format "eco: round %d, setup %.1f ps, hold %.1f ps, %d slew violations" $round $setup $hold $slews]
    # A slew miss alone ends the rounds, as in the base ECO: repair reads wire
    # load models on extracted wires and does not see it.
    if {$setup >= 0 && $hold >= 0} break
    if {$round == 3} {
        fail "timing not met after three rounds: setup $setup ps, hold $hold ps, $slews slew violations"
    }

    # repair, with the clock nets as built
    set before [lmap inst [$block getInsts] {$inst getName}]
    global_route -start_incremental
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        }
    }
    # The hold margin is kept small: the released top's worst hold is +2.0 ps
    # at FF, and a margin of 10 ps would buffer base endpoints that sign-off
    # already passes.
    repair_design
    repair_timing -setup -setup_margin 20 -skip_last_gasp
    repair_timing -hold -hold_margin 2 -setup_margin 30
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 0
        }
    }
    set locked {}
    set fresh {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[$inst getName] in $before} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            lappend fresh [$inst getName]
        }
    }
    puts "eco: round $round repair added [llength $fresh] cells"
    if {[llength $fresh] > 0} {
        set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
        detailed_placement
        set_placement_padding -instances [get_cells $fresh] -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
    set rerouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [concat [$net getITerms] [$net getBTerms]]] >= 2} {
            lappend changed_nets [$net getName]
            incr rerouted
        }
    }
    puts "eco: round $round, $rerouted nets to route"
    route_changed
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

set antenna_violations [check_antennas -report_file $build/eco.antenna.rpt]
if {$antenna_violations != 0} {
    fail "$antenna_violations antenna violations, see $build/eco.antenna.rpt"
}

# fill
set fillers {}
foreach vt [concat $::env(FLOW_VTS) $::env(REPAIR_VTS)] {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $build/eco_placement.rpt} message]} {
    fail "check_placement: $message"
}

# start cells kept
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: start cell $name changed"
        incr moved
    }
}
set kept 0
dict for {name entry} $start_cells {
    if {[$block findInst $name] ne "NULL"} {
        incr kept
    }
}
if {$moved > 0 || $kept != [dict size $start_cells]} {
    fail "$moved start cells moved or resized, [expr {[dict size $start_cells] - $kept}] removed"
}

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr added
    }
}
set changed_nets [lsort -unique $changed_nets]
report_stage eco_final
puts "eco: $added cells added, [expr {[llength $moved_pins] / 2}] base pins moved, [llength $changed_nets] nets routed, [llength $unloaded] base cells without a load"
puts "eco: [expr {[clock seconds] - $start}] s"
set handle [open $build/eco_summary.txt w]
puts $handle "cells_added $added"
puts $handle "pins_moved [expr {[llength $moved_pins] / 2}]"
puts $handle "nets_routed [llength $changed_nets]"
puts $handle "unloaded [llength $unloaded] $unloaded"
puts $handle "nets $changed_nets"
close $handle

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/$block_name.v
