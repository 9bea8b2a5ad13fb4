set block_name $::env(DESIGN)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$block_name/setup.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc complain {message} {
    lappend ::failures $message
}

# instances
set macro_insts {}
set cell_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    } else {
        lappend cell_insts $inst
    }
}

# utilization
# standard cells with taps over the core less the macros
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst $macro_insts {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set cell_area 0.0
foreach inst $cell_insts {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2), target %s%%" \
    $utilization $cell_area $core_area $macro_area $utilization_target]
# The target holds at RTL freeze, on the placed database. A routed database
# also holds the clock tree and the repair and ECO buffers, so there the
# figure is reported only.
if {$utilization_target eq ""} {
    puts "utilization: the level has no target"
} elseif {[info exists ::env(ROUTED)]} {
    puts "utilization: routed database, judged on the placed one"
} elseif {abs($utilization - $utilization_target) > 4.0} {
    complain [format "utilization %.1f%% is more than 4 points from %s%%" $utilization $utilization_target]
}

# outline
# A partition's outline is fixed in its setup, and every level's aspect
# (width over height) must lie within its planned limits.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "outline %.3f x %.3f um (%.0f um2), aspect %.3f, limits %s" \
    $die_width $die_height [expr {$die_width * $die_height}] $aspect $aspect_limits]
if {[info exists outline_height]} {
    if {abs($die_width - $outline_width) > 0.0005 || abs($die_height - $outline_height) > 0.0005} {
        complain [format "the outline %.3f x %.3f um differs from the planned %.3f x %.3f um" \
            $die_width $die_height $outline_width $outline_height]
    }
}
lassign $aspect_limits aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
    complain [format "aspect %.3f lies outside %s to %s" $aspect $aspect_low $aspect_high]
}

# macro orientation and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macro_insts {
    if {[$inst getOrient] ni $macro_orientations} {
        complain "macro [$inst getName] is [$inst getOrient], allowed are $macro_orientations"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cell_insts {
        set other [$cell getBBox]
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
            complain "[$cell getName] lies within the ${macro_halo} um keep-out of [$inst getName]"
            break
        }
    }
}

# plain channels
# gaps between macros, and between a macro and the core edge, outside the
# logic bands, may be at most max_plain_channel wide
set property [odb::dbStringProperty_find $block logic_bands]
if {$property eq "NULL"} {
    complain "the database records no logic bands"
    set bands {}
} else {
    set bands [$property getValue]
}
proc in_band {x0 y0 x1 y1} {
    foreach band $::bands {
        lassign $band bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}
foreach inst $macro_insts {
    set box [$inst getBBox]
    set left [microns [$core xMin]]
    set right [microns [$core xMax]]
    set below [microns [$core yMin]]
    set above [microns [$core yMax]]
    foreach other $macro_insts {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            if {[$other_box xMax] <= [$box xMin]} {
                set left [expr {max($left, [microns [$other_box xMax]])}]
            }
            if {[$other_box xMin] >= [$box xMax]} {
                set right [expr {min($right, [microns [$other_box xMin]])}]
            }
        }
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            if {[$other_box yMax] <= [$box yMin]} {
                set below [expr {max($below, [microns [$other_box yMax]])}]
            }
            if {[$other_box yMin] >= [$box yMax]} {
                set above [expr {min($above, [microns [$other_box yMin]])}]
            }
        }
    }
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    foreach {gap gx0 gy0 gx1 gy1} [list \
        [expr {$x0 - $left}] $left $y0 $x0 $y1 \
        [expr {$right - $x1}] $x1 $y0 $right $y1 \
        [expr {$y0 - $below}] $x0 $below $x1 $y0 \
        [expr {$above - $y1}] $x0 $y1 $x1 $above] {
        if {$gap > $max_plain_channel + 0.001 && ![in_band $gx0 $gy0 $gx1 $gy1]} {
            complain [format "a %.2f um channel beside %s is wider than %s um" $gap [$inst getName] $max_plain_channel]
        }
    }
}

# pin edges
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule {}
    foreach candidate $pin_rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq {}} {
        complain "pin $name has no edge rule"
        continue
    }
    lassign $rule pattern edge from to
    set length [microns [expr {$edge in {top bottom} ? [$die dx] : [$die dy]}]]
    set from [expr {$from * $length}]
    set to [expr {$to * $length}]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        switch $edge {
            top {set on [expr {[$box yMax] == [$die yMax]}]; set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}
            bottom {set on [expr {[$box yMin] == [$die yMin]}]; set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}
            left {set on [expr {[$box xMin] == [$die xMin]}]; set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}
            right {set on [expr {[$box xMax] == [$die xMax]}]; set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}
        }
        if {!$on} {
            complain "pin $name is not on the $edge edge"
        } elseif {$position < $from || $position > $to} {
            complain "pin $name at $position um lies outside $from to $to on the $edge edge"
        }
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                complain "pin $name is above $top_layer"
            }
        }
    }
}

# routing layers
set handle [open $root/signoff/$block_name.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {top_layer = "(\w+)"} $limits -> locked_layer]} {
    complain "the locked limits name no top routing layer"
} elseif {$locked_layer ne $top_layer || [lindex [split $signal_layers -] end] ne $top_layer} {
    complain "routing stops at [lindex [split $signal_layers -] end] with $top_layer as the top layer, the locked limit is $locked_layer"
}

# reserved M6 tracks
if {[info exists m6_track_offsets]} {
    set m6 [$tech findLayer M6]
    set grid [$block findTrackGrid $m6]
    set pitch [expr {round($m6_track_pitch * $dbu)}]
    set owned [lmap offset $m6_track_offsets {expr {round($offset * $dbu) % $pitch}}]
    set tracks [$grid getGridY]
    set reserved 0
    foreach y $tracks {
        if {($y % $pitch) ni $owned} {
            incr reserved
        }
    }
    set expected [expr {round([microns [$die dy]] / $m6_track_pitch * [llength $m6_track_offsets])}]
    puts "M6 tracks: [llength $tracks] owned by the block, $reserved on the top's third"
    if {$reserved > 0 || abs([llength $tracks] - $expected) > 2} {
        complain "M6 has [llength $tracks] tracks and $reserved of them on reserved positions"
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} continue
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box getDY] > [$m6 getWidth] || ($middle % $pitch) ni $owned} {
                    complain "[$net getName] wire on M6 at y [microns $middle] um covers a reserved track"
                    break
                }
            }
        }
    }
}

# partitions on the reserved M6 grid
# A partition placed R0 starts on a multiple of 0.192 um and one placed MX
# ends 0.032 um above one, so the tracks it leaves free are the top's tracks
# 0, 3, 6 and so on.
set partition_masters [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}]
set pitch [expr {round(0.192 * $dbu)}]
foreach inst $macro_insts {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 {set off [expr {[$box yMin] % $pitch}]}
        MX {set off [expr {([$box yMax] - round(0.032 * $dbu)) % $pitch}]}
        default {set off -1}
    }
    if {$off != 0} {
        complain "partition [$inst getName] ([$inst getOrient] at y [microns [$box yMin]]) is off the reserved M6 grid"
    }
}

# scan chains
set chain_ports {}
foreach {clock indices} $scan_chains {
    foreach index $indices {
        lappend chain_ports $index $clock
    }
}
set on_chain 0
foreach {index clock} $chain_ports {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set length 0
    set last ""
    set ending ""
    while {$ending eq ""} {
        set next ""
        set ending {}
        set search [list $net]
        while {[llength $search] && $next eq ""} {
            set search [lassign $search current]
            lappend ending {*}[lmap bterm [$current getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? [$bterm getName] : [continue]}}]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set cell [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SI"} {
                    set next [$iterm getInst]
                    break
                }
                if {[string match BUF* $cell]} {
                    lappend search [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} break
        set ending ""
        incr length
        set last $next
        set source [[$next findITerm CLK] getNet]
        for {set depth 0} {$depth < 40 && [llength [$source getBTerms]] == 0} {incr depth} {
            set driver [$source getFirstOutput]
            if {$driver eq "NULL"} break
            set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? [$iterm getNet] : "NULL"}}]
            set inputs [lsearch -all -inline -not $inputs NULL]
            if {[llength $inputs] == 0} break
            set source [lindex $inputs 0]
        }
        set clock_port [lmap bterm [$source getBTerms] {$bterm getName}]
        if {$clock_port ne $clock} {
            complain "chain $index holds [$next getName], clocked from '$clock_port' instead of $clock"
            set ending "mixed"
            break
        }
        set net [[$next findITerm QN] getNet]
        if {$length > $max_chain_length} break
    }
    incr on_chain $length
    if {$ending ne "mixed" && "scan_out\[$index\]" ni $ending} {
        complain "chain $index ends on '$ending' instead of scan_out\[$index\]"
    }
    if {$length == 0 || $length > $max_chain_length} {
        complain "chain $index holds $length flops, the limit is $max_chain_length"
    }
    if {$last ne "" && [regexp {(^|\.)stage1_reg$} [$last getName]]} {
        complain "chain $index ends on the synchronizer stage [$last getName]"
    }
}
set scan_flops 0
foreach inst $cell_insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan: [expr {[llength $chain_ports] / 2}] chains hold $on_chain of $scan_flops scan flops"
if {$on_chain != $scan_flops} {
    complain "[expr {$scan_flops - $on_chain}] scan flops are on no chain"
}

# verdict
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: $block_name FAILED, [llength $failures] problems"
    exit 1
}
puts "check_floorplan: $block_name passed"
