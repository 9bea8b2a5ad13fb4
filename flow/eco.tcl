source [file join [file dirname [info script]] corners.tcl]

read_db $build/antenna.odb
if {$::env(ECO) eq "none"} {
    puts "eco: left out at this level, database unchanged"
    write_db $build/eco.odb
    exit
}
use_cells
set block [ord::get_db_block]
set start [clock seconds]

# parasitics of the routed wires
# Extraction rewrites every routed wire in place, ordered from its driver and
# without the router's patches, and the detailed router reads such a wire
# back as pieces that miss their pins: it stopped with DRT-0206 on thousands
# of nets that the ECO had not touched. Each wire is copied before extraction
# and put back after it. The kit has one set of extraction rules, read for
# both corners.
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

# segments of a net's routed wire, each {x0 y0 x1 y1} in database units
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {} && $point ne $last} {
                lappend segments [list {*}$last {*}$point]
            }
            set last $point
        }
    }
    return $segments
}

# the point halfway along the routed wire from the driver to a load, or the
# nearest to it outside the macros and inside the core; {} if there is none
proc route_midpoint {segments from to macros core dbu} {
    # points, with each segment split where another one's end lies on it
    set points {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        dict set points [list $x0 $y0] 1
        dict set points [list $x1 $y1] 1
    }
    set edges {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set inner {}
        dict for {point -} $points {
            lassign $point x y
            if {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                lappend inner [list $x $y [expr {abs($y - $y0)}]]
            } elseif {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                lappend inner [list $x $y [expr {abs($x - $x0)}]]
            }
        }
        set chain [list [list $x0 $y0]]
        foreach entry [lsort -integer -index 2 $inner] {
            lappend chain [lrange $entry 0 1]
        }
        lappend chain [list $x1 $y1]
        for {set index 1} {$index < [llength $chain]} {incr index} {
            set a [lindex $chain [expr {$index - 1}]]
            set b [lindex $chain $index]
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    # the points nearest the driver and the load
    set start {}
    set end {}
    set start_gap -1
    set end_gap -1
    dict for {point -} $points {
        lassign $point x y
        set gap [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
        if {$start_gap < 0 || $gap < $start_gap} {
            set start_gap $gap
            set start $point
        }
        set gap [expr {abs($x - [lindex $to 0]) + abs($y - [lindex $to 1])}]
        if {$end_gap < 0 || $gap < $end_gap} {
            set end_gap $gap
            set end $point
        }
    }
    if {$start eq {} || $start eq $end} {
        return {}
    }
    # shortest path along the wire
    set distance [dict create $start 0]
    set previous {}
    set open [list $start]
    set done {}
    while {[llength $open]} {
        set current {}
        foreach point $open {
            if {$current eq {} || [dict get $distance $point] < [dict get $distance $current]} {
                set current $point
            }
        }
        set open [lsearch -all -inline -exact -not $open $current]
        dict set done $current 1
        if {$current eq $end} break
        if {![dict exists $edges $current]} continue
        foreach edge [dict get $edges $current] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set through [expr {[dict get $distance $current] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set previous $next $current
            }
        }
    }
    if {![dict exists $previous $end]} {
        return {}
    }
    set path [list $end]
    while {[lindex $path 0] ne $start} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    set half [expr {[dict get $distance $end] / 2.0}]
    # each micron along the path, the point outside the macros nearest the half
    set best {}
    set best_gap -1
    set walked 0
    for {set index 1} {$index < [llength $path]} {incr index} {
        lassign [lindex $path [expr {$index - 1}]] x0 y0
        lassign [lindex $path $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {max(1, $length / $dbu)}]
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
            set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
            set along [expr {$walked + double($length) * $step / $steps}]
            if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
            set inside 0
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1
                if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
                    set inside 1
                    break
                }
            }
            if {$inside} continue
            set gap [expr {abs($along - $half)}]
            if {$best_gap < 0 || $gap < $best_gap} {
                set best_gap $gap
                set best [list $x $y]
            }
        }
        incr walked $length
    }
    return $best
}

# buffers on long wires
# Detailed routing can take a net far round the SRAMs, where the tile's M4
# is blocked and its M6 is left to the top: in clean-r2 the tile's
# wire5446/A had 402 ps of slew at SS on a net routed over 279 um for 47 um
# between its pins, and wire6112/A 342 ps over 271 um. At the top, in
# top-r8, a tile output drove 229 um to a port buffer (403 ps), a BUFx24
# 215 um (340 ps), and the transform's scan inputs were 335 to 340 ps at
# the end of 125 um from their port buffers, on wires that read 10 to 15%
# slower extracted than at global route. Repair sizes and buffers by the
# straight line between the pins and reads wire load models on extracted
# wires (EST-0027), so it does not see these. A load pin over 250 ps (70 ps
# under the library's 320 ps) on a net whose wire is over 100 um gets a
# buffer ahead of it, halfway along the wire from the driver to the pin
# (or at the nearest point outside the macros), so that each half takes
# half the route. Points within 2 um of a macro were left out at first, and
# at the top that left only the last 46 um of a 229 um wire that ran down
# the channel beside a tile, from the tile's north edge to a port buffer
# below it: the buffer sat there and its own wire kept 182 um. The
# legalizer moves a buffer on a macro's edge into the nearest row.
proc long_wire_buffers {round} {
    set block $::block
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                fail "long wires: no timing pin $name"
            }
            if {[get_property $pin slew_max] > 250.0} {
                lappend loads $iterm $pin
            }
        }
        if {![llength $loads]} continue
        set segments [wire_segments $net]
        set length 0
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        if {$length <= 100 * $dbu} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getAvgXY]
            }
        }
        if {$driver eq {} || [lindex $driver 0] == 0} continue
        lassign $driver - dx dy
        foreach {iterm pin} $loads {
            set name [get_full_name $pin]
            lassign [$iterm getAvgXY] - lx ly
            set best [route_midpoint $segments [list $dx $dy] [list $lx $ly] $macros $core $dbu]
            if {$best eq {}} {
                puts "eco: no point outside the macros on the wire ahead of $name, left as it is"
                continue
            }
            lassign $best x y
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_wire_${round}_$count -net_name eco_wire_${round}_$count
            puts [format "eco: buffer ahead of %s at (%.1f, %.1f) um, wire %.1f um" $name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($length) / $dbu}]]
            incr count
        }
    }
    return $count
}

# port registers far from their clock's mean arrival
# Sign-off holds every register on a port path within 5% of the period of the
# mean clock arrival of its clock's registers, at every corner. The tree
# step balances on estimated wires, and at the top some leaf buffers fed
# over long wires are clocked later once routed: in clean-r2 the report
# FIFO's slot[80] register was 59.9 ps late at SS. The ECO reads arrivals
# with the constraints' 5% derates, late at SS and early at FF, so its
# offsets are about 5% over and under sign-off's. A port register more than
# 35 ps from the mean at either corner is hung on the clock net of a
# register within 50 um whose arrival lies nearer the mean at both corners,
# within 35 ps and by 10 ps or more than its own, the one with the least
# offset plus 0.3 ps a micron of distance,
# where both nets come from the same driver through buffers alone and no net
# takes more than four. A register moves once. Both nets lose their wires
# and are routed again with the others. On top-r8's routed database, taps on
# trunk nets as well (a clock buffer's input) moved a counter register ahead
# of its leaf buffer, which shifted the registers below that trunk and left
# hold 3.5 ps short at FF after the second round, so only registers' own
# nets serve.
set ::rehung_registers {}
proc is_repeater {inst} {
    return [regexp {^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]
}

# the first driver above a net that is not a buffer, or the input port
proc clock_source {net} {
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
        if {![is_repeater $inst]} {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

# Port registers are those that a path from an input, other than a clock or
# the scan enable, reaches through any logic, and those that start a path to
# an output, as sign-off counts them. Counted through buffers alone, the
# report FIFO's slot registers behind the read logic were left out, and in
# clean-r8 three of them were over at sign-off.
proc port_register_names {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set names {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set names [string map {\\ {}} [get_full_name $cell]] 1
    }
    return $names
}

# registers of a clock, each {inst iterm net late early}, with the means
proc clock_registers {clock} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set times [pin_arrivals $pin]
        if {[llength $times] != 2} continue
        lappend registers [list $inst $iterm $net {*}$times]
    }
    set late_sum 0.0
    set early_sum 0.0
    foreach entry $registers {
        set late_sum [expr {$late_sum + [lindex $entry 3]}]
        set early_sum [expr {$early_sum + [lindex $entry 4]}]
    }
    set count [expr {max(1, [llength $registers])}]
    return [list $registers [expr {$late_sum / $count}] [expr {$early_sum / $count}]]
}

# late arrival (the slow corner) and early arrival (the fast corner) at a pin
proc pin_arrivals {pin} {
    set times {}
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path eq "NULL"} {
            return {}
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return $times
}

# A register on a leaf that is late as a whole finds no register net near
# the mean: in clean-r8 the counters' scan-end register was 55 ps late behind
# a repeater of the tree's wire repair, and top-r10e1 hung it on its leaf
# buffer's input wire, which gave it 141 ps of clock slew. It gets a
# BUFx12 of its own instead, fed from a clock pin's net of the same source
# within 100 um, a register's or a clock buffer's, whose arrival plus the
# buffer's delay (taken as 18 ps at SS and 9 ps at FF) and 0.3 ps a micron
# of wire lies within 30 ps of the mean. The buffer stands beside that pin
# and drives the wire to the register itself, so that the tree's net takes
# only the buffer's input.
set ::own_buffer_delay {18.0 9.0}
proc own_clock_buffer {inst iterm net late_mean early_mean own sources} {
    set block $::block
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $::own_buffer_delay late_delay early_delay
    lassign [$inst getLocation] x y
    set source [clock_source $net]
    set best {}
    set best_cost 1e9
    foreach other [$block getNets] {
        if {[$other getSigType] ne "CLOCK" || $other eq $net} continue
        set driver_inst {}
        foreach candidate [$other getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver_inst [$candidate getInst]
            }
        }
        if {$driver_inst eq {} || ![is_repeater $driver_inst]} continue
        foreach load [$other getITerms] {
            if {![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] lx ly
            set distance [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]
            if {$distance > 100.0} continue
            set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            set times [pin_arrivals $pin]
            if {[llength $times] != 2} continue
            lassign $times other_late other_early
            set offset [expr {max(abs($other_late + $late_delay + 0.3 * $distance - $late_mean), \
                abs($other_early + $early_delay + 0.3 * $distance - $early_mean))}]
            if {$offset > 30.0 || $offset > $own - 10.0} continue
            set cost [expr {$offset + 0.3 * $distance}]
            if {$cost >= $best_cost} continue
            if {[clock_source $other] ne $source} continue
            set best_cost $cost
            set best [list $other $distance $offset [$load getInst]]
        }
    }
    if {$best eq {}} {
        return {}
    }
    lassign $best tap distance offset beside
    set index [llength [dict keys $::rehung_registers]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
        -load_pins [list [get_full_name [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]] \
        -location [place_beside $beside] \
        -buffer_name eco_clkbuf_$index -net_name eco_clk_$index
    [$iterm getNet] setSigType CLOCK
    set buffer [[net_driver [$iterm getNet]] getInst]
    foreach edited [list $net $tap] {
        if {[$edited getWire] ne "NULL"} {
            odb::dbWire_destroy [$edited getWire]
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    return [list [$tap getName] $distance $offset]
}

proc rehang_port_registers {} {
    set block $::block
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ports [port_register_names]
    set count 0
    foreach clock [all_clocks] {
        lassign [clock_registers $clock] registers late_mean early_mean
        if {![llength $registers]} continue
        set port_count 0
        set sources {}
        set added {}
        set moves {}
        foreach entry $registers {
            lassign $entry inst iterm net late early
            if {![dict exists $ports [string map {\\ {}} [$inst getName]]]} continue
            incr port_count
            if {abs($late - $late_mean) <= 35.0 && abs($early - $early_mean) <= 35.0} continue
            if {[dict exists $::rehung_registers [$inst getName]]} continue
            lappend moves [list [expr {max(abs($late - $late_mean), abs($early - $early_mean))}] $entry]
        }
        puts [format "eco: %s, %d port registers of %d, mean arrival %.1f ps at the slow corner and %.1f ps at the fast, %d over 35 ps" \
            [get_name $clock] $port_count [llength $registers] $late_mean $early_mean [llength $moves]]
        # Many registers over at once is a fault of the tree, which moving
        # them one by one does not mend: in test top-r10e5, 179 moves in one
        # round left hold 201 ps short. Only the 16 farthest move.
        set moves [lrange [lsort -real -decreasing -index 0 $moves] 0 15]
        foreach move $moves {
            lassign $move - entry
            lassign $entry inst iterm net late early
            if {![dict exists $sources [$net getId]]} {
                dict set sources [$net getId] [clock_source $net]
            }
            set source [dict get $sources [$net getId]]
            if {$source eq {}} continue
            lassign [$inst getLocation] x y
            set own [expr {max(abs($late - $late_mean), abs($early - $early_mean))}]
            set best {}
            set best_cost 1e9
            foreach other $registers {
                lassign $other other_inst - other_net other_late other_early
                if {$other_net eq $net} continue
                set offset [expr {max(abs($other_late - $late_mean), abs($other_early - $early_mean))}]
                if {$offset > 35.0 || $offset > $own - 10.0} continue
                if {[dict exists $added [$other_net getId]] && [dict get $added [$other_net getId]] >= 4} continue
                lassign [$other_inst getLocation] ox oy
                set distance [expr {double(abs($ox - $x) + abs($oy - $y)) / $dbu}]
                if {$distance > 50.0} continue
                # a farther net costs its wire: about 0.3 ps a micron
                set cost [expr {$offset + 0.3 * $distance}]
                if {$cost >= $best_cost} continue
                if {![dict exists $sources [$other_net getId]]} {
                    dict set sources [$other_net getId] [clock_source $other_net]
                }
                if {[dict get $sources [$other_net getId]] ne $source} continue
                set best_cost $cost
                set best_distance $distance
                set best $other_net
            }
            set shift [format "%+.1f ps from the mean at the slow corner, %+.1f ps at the fast" \
                [expr {$late - $late_mean}] [expr {$early - $early_mean}]]
            if {$best eq {}} {
                set buffered [own_clock_buffer $inst $iterm $net $late_mean $early_mean $own $sources]
                if {$buffered eq {}} {
                    puts "eco: port register [$inst getName] $shift, no net to hang it on"
                    continue
                }
                lassign $buffered tap distance offset
                puts [format "eco: port register %s %s, a buffer of its own from %s (%.1f um, %.1f ps expected)" \
                    [$inst getName] $shift $tap $distance $offset]
                dict set ::rehung_registers [$inst getName] 1
                incr count
                continue
            }
            foreach edited [list $net $best] {
                if {[$edited getWire] ne "NULL"} {
                    odb::dbWire_destroy [$edited getWire]
                }
            }
            $iterm disconnect
            $iterm connect $best
            puts [format "eco: port register %s %s, from %s to %s (%.1f um)" \
                [$inst getName] $shift [$net getName] [$best getName] $best_distance]
            dict incr added [$best getId]
            dict set ::rehung_registers [$inst getName] 1
            incr count
        }
    }
    return $count
}

# port registers still more than 35 ps from the mean on the round's wires
proc port_registers_off {} {
    set ports [port_register_names]
    set count 0
    foreach clock [all_clocks] {
        lassign [clock_registers $clock] registers late_mean early_mean
        foreach entry $registers {
            lassign $entry inst iterm net late early
            if {![dict exists $ports [string map {\\ {}} [$inst getName]]]} continue
            if {abs($late - $late_mean) <= 35.0 && abs($early - $early_mean) <= 35.0} continue
            puts [format "eco: port register %s %+.1f ps from the mean at the slow corner, %+.1f ps at the fast, on the round's wires" \
                [$inst getName] [expr {$late - $late_mean}] [expr {$early - $early_mean}]]
            incr count
        }
    }
    return $count
}

# partition clock pins
# The top hangs each partition's clock pin where it leads the mean register
# by the partition's port register latency, on estimated wires. Routed, the
# register tree came out about 50 ps faster, while the east tiles' taps,
# 165 and 125 um of wire between BUFx24 repeaters from the clock root, did
# not: in clean-r8 their port registers saw the clock 61 and 72 ps after the
# top's mean at SS against 5 ps for u_tile0, 66.6 ps apart, and hold from
# the top into u_tile1 failed by 2.3 ps in flat timing. SLVT buffers on
# those taps and a repeater halfway along each such wire left u_tile1 3 ps
# later at SS (test top-r10e3). So the top's registers are moved instead:
# while a partition's port registers are more than 35 ps late at FF, the
# tree roots get one more BUFx12 ahead of them, which clocks every top
# register and SRAM later and no partition. The stage goes ahead of the
# buffer that drives the roots, so that the routed wires to the two roots
# stay as they are: a stage that drove the roots itself, in test top-r10e5,
# shifted the two trees against each other and left 179 port registers of
# the report FIFO 35 to 42 ps late after the first round. A partition more
# than 5 ps early at FF then gets a BUFx12 pad ahead of its own buffer: with
# u_tile2 16 ps early at FF in test top-r10e7, hold from its det_* outputs
# into the top was 4.5 ps short in flat timing, where sign-off on the views
# read +13.4 ps. Hold at FF sets both bounds, and a stage moves SS about
# twice as far as FF, so the spread at SS follows from them. Stages and
# pads sit beside the cells they feed, so their wires are short and the
# timer's figures hold without extraction.
# The views' latencies are late arrivals at each corner, with the 5% late
# derate, and an early arrival at FF carries the 5% early derate, so the FF
# latency is scaled by 0.95 / 1.05.
proc partition_latency {master corner} {
    set file [file dirname $::build]/$master/${master}_$corner.latency
    if {[catch {open $file} handle]} {
        fail "no port register latency for $master: $handle"
    }
    set latency [string trim [read $handle]]
    close $handle
    if {![string is double -strict $latency]} {
        fail "$file: not a latency: $latency"
    }
    return $latency
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# each partition with its port registers' offsets from the mean at SS and FF
proc partition_offsets {} {
    # arrivals are brought up to date only by a query over all of them
    sta::worst_slack_cmd max
    set offsets {}
    lassign [clock_registers [get_clocks core_clk]] - late_mean early_mean
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::partitions} continue
        lassign [pin_arrivals [sta::find_pin [$inst getName]/core_clk]] late early
        lappend offsets [list $inst \
            [expr {$late + [partition_latency $master SS] - $late_mean}] \
            [expr {$early + [partition_latency $master FF] * 0.95 / 1.05 - $early_mean}]]
    }
    return $offsets
}

proc place_beside {inst} {
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc trim_partition_clocks {round} {
    set block $::block
    set roots {}
    foreach name {clkbuf_0_core_clk clkbuf_regs_0_core_clk} {
        set root [$block findInst $name]
        if {$root eq "NULL"} {
            fail "no tree root $name"
        }
        lappend roots $root
    }
    set count 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set offsets [partition_offsets]
        set latest -1e9
        foreach entry $offsets {
            lassign $entry inst late early
            puts [format "eco: pass %d, %s port registers %+.1f ps from the mean at the slow corner, %+.1f ps at the fast" \
                $pass [$inst getName] $late $early]
            set latest [expr {max($latest, $early)}]
        }
        if {$latest > 35.0} {
            set driver [[net_driver [[[lindex $roots 0] findITerm A] getNet]] getInst]
            if {![is_repeater $driver]} {
                fail "the tree roots are driven by [$driver getName], not a buffer"
            }
            set net [[$driver findITerm A] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
                -load_pins [list [get_full_name [sta::find_pin [$driver getName]/A]]] \
                -location [place_beside $driver] \
                -buffer_name root_delay_eco_$round -net_name root_delay_eco_net_$round
            [[$driver findITerm A] getNet] setSigType CLOCK
            puts "eco: one more buffer ahead of [$driver getName]"
            incr count
            continue
        }
        set padded 0
        foreach entry $offsets {
            lassign $entry inst late early
            if {$early >= -5.0} continue
            set buffer [[net_driver [[$inst findITerm core_clk] getNet]] getInst]
            set net [[$buffer findITerm A] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
                -load_pins [list [get_full_name [sta::find_pin [$buffer getName]/A]]] \
                -location [place_beside $buffer] \
                -buffer_name partition_clkpad_eco_$round -net_name partition_clkpad_eco_net_$round
            [[$buffer findITerm A] getNet] setSigType CLOCK
            puts "eco: [$inst getName] one more pad ahead of [$buffer getName]"
            incr count
            incr padded
        }
        if {$padded == 0} break
    }
    return $count
}

proc report_corners {stage} {
    foreach corner {SS FF} {
        foreach delay {max min} {
            set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
            set slack [expr {$path_end eq "" ? "none" : [format %.1f [get_property $path_end slack]]}]
            puts "$stage: $corner $delay slack $slack ps"
        }
    }
}

extract_routed $build/eco_before.spef
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so they are read on the
# extracted wires, as the timing stage and sign-off read them. Read before
# extraction, the ECO of top-r8 took another reference register and saw
# hold met on nine rpt_ready paths that the timing stage read at -3.8 ps
# at FF.
read_built_constraints $root/constraints/$block_name.func.sdc
free_scan_en
report_stage eco_before
report_corners eco_before

# rounds
# Repair works on global-route parasitics for the nets it edits, and
# detailed routing moved slack by up to 35 ps from them in tile-r12, so a
# round that leaves a violation is followed by a second one on the newly
# extracted wires.
for {set round 1} {$round <= 2} {incr round} {
    set before_insts {}
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set before_nets {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set before_nets [$net getName] [lsort $pins]
    }

    # Every net that the ECO edits from here on is marked by the global router,
    # which takes its wire off and routes it again at the end.
    global_route -start_incremental

    # port buffers
    # Every port of a partition that switches needs a buffer of its own
    # between it and the logic, so that its timing view sees one cell at
    # each pin. Scan stitching joined some scan ports straight to flops, and
    # repair took the buffer off others. An output port that shares its net
    # with loads inside the block gets a buffer that drives the port alone.
    # The top's ECO (ECO = repair) adds none: in top-r6 its 61 port buffers
    # crowded the east edge beside the report ports and left 45 router
    # violations there.
    set port_buffers 0
    foreach port [expr {$::env(ECO) eq "timing" ? [get_ports *] : {}}] {
        set name [get_full_name $port]
        if {$name eq "core_clk"} continue
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        if {[$bterm getIoType] eq "OUTPUT"} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $port] \
                -buffer_name eco_port_${round}_$port_buffers -net_name eco_port_${round}_$port_buffers
        } else {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                -buffer_name eco_port_${round}_$port_buffers -net_name eco_port_${round}_$port_buffers
        }
        incr port_buffers
    }
    puts "eco: $port_buffers port buffers"
    set wire_buffers [long_wire_buffers $round]
    puts "eco: $wire_buffers buffers on long wires"
    set rehung [rehang_port_registers]
    puts "eco: $rehung port registers on other clock nets"
    set trimmed 0
    if {[llength $partitions]} {
        set trimmed [trim_partition_clocks $round]
        puts "eco: $trimmed buffers ahead of the tree roots and partition clock pins"
    }

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    if {$setup >= 0 && $hold >= 0 && $slews == 0 && $port_buffers == 0 && $wire_buffers == 0 && $rehung == 0 && $trimmed == 0} {
        global_route -end_incremental
        puts "eco: round $round, no violation"
        break
    }

    # repair at the slow and fast corners
    # The clock nets are left as built. Nets that repair creates or edits get
    # parasitics from their global route, the others keep the extracted ones.
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        }
    }
    repair_design
    repair_timing -setup -setup_margin 20 -skip_last_gasp
    # The hold repair keeps 30 ps of setup: in tile-r11 it buffered a scan input
    # path to within 0 ps, and detailed routing then lengthened those buffers'
    # wires into a setup miss of 43.6 ps.
    repair_timing -hold -hold_margin 10 -setup_margin 30

    # Hold repair can give up on a few endpoints (RSZ-0064). Each of them gets a
    # buffer of its own ahead of the pin, for up to three passes.
    for {set pass 0} {$pass < 3} {incr pass} {
        set path_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} break
        set index 0
        set skipped 0
        foreach path_end $path_ends {
            set endpoint [get_property $path_end endpoint]
            if {[get_property $endpoint slack_max] < 60.0} {
                incr skipped
                continue
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [list [get_full_name [get_property $path_end endpoint]]] \
                -buffer_name eco_hold_${round}_${pass}_$index -net_name eco_hold_${round}_${pass}_$index
            incr index
        }
        puts "eco: round $round pass $pass, $index hold buffers, $skipped endpoints left for want of 60 ps of setup"
        if {$index == 0} break
    }

    # placement of new and resized cells
    # Every other cell stays where it is, so that its wires stay valid. New
    # cells keep one site free on either side: a hold buffer that abutted a
    # report merge queue flop left its D pin without an access point in
    # top-r5 (DRT-1231).
    set kept {}
    set fresh {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        } else {
            lappend fresh $name
        }
    }
    if {[llength $fresh] > 0} {
        set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
    }
    detailed_placement
    if {[llength $fresh] > 0} {
        set_placement_padding -instances [get_cells $fresh] -left 0 -right 0
    }
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt

    # edited nets
    # A net with new pins, or with a pin on a cell that was resized or moved,
    # must have lost its wire and have a new global route. The detailed router
    # routes exactly the nets without a wire.
    set edited 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            if {![dict exists $before_insts [$inst getName]] || [dict get $before_insts [$inst getName]] ne $now} {
                set moved 1
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {!$moved && [dict exists $before_nets $name] && [dict get $before_nets $name] eq [lsort $pins]} continue
        if {[llength $pins] < 2} continue
        if {[$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
            fail "edited net $name kept its wire or has no global route"
        }
        incr edited
    }
    puts "eco: $edited nets to route"

    # detailed route of the edited nets
    # The router keeps every wire that it reads and routes the nets without one
    # in its first three passes; later passes work on the violations. It may
    # take up to 30 passes: on top-r8's routed database (test top-r8e3) 10
    # passes left one M6 spacing violation between a report merge net and a
    # VSS strap, and 30 passes routed it clean. The router stops early once
    # no violation is left.
    # A pin that a new cell leaves without an access point stops the router
    # (DRT-1231, at the top's report merge queue in top-r5). The new and
    # resized cells are then placed again one site apart from their
    # neighbours, the nets on them lose their wires, and the route runs again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -droute_end_iter 30 -output_drc $build/eco.drc.rpt -verbose 1} message]} break
        if {$attempt > 2 || ![string match *DRT-1231* $message]} {
            fail "detailed_route: $message"
        }
        puts "eco: attempt $attempt stopped on a pin without an access point, new cells padded"
        set moved {}
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            } else {
                lappend moved $inst
            }
        }
        global_route -start_incremental
        set padded [get_cells [lmap inst $moved {$inst getName}]]
        set_placement_padding -instances $padded -left 1 -right 1
        detailed_placement
        set_placement_padding -instances $padded -left 0 -right 0
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        # The router also stops on pins of nets that the ECO did not touch:
        # in top-r6 on a queue flop's scan enable, in the router's third pass,
        # with its new neighbours one site away. The nets of every instance
        # that it names in the log lose their wires too.
        set named {}
        if {![catch {open $build/eco.log} handle]} {
            foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
                set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                if {$inst ne "NULL"} {
                    lappend moved $inst
                    lappend named $pin
                }
            }
            close $handle
        }
        puts "eco: [llength $named] pins named by the router, their instances' nets routed again"
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
    }
    set violations [drt::detailed_route_num_drvs]
    set report [open $build/detail_route.drc.rpt]
    set first_violations [regexp -all {violation type} [read $report]]
    close $report
    puts "eco: $violations routing violations, $first_violations after the first route"
    if {$violations > $first_violations} {
        fail "the ECO route left $violations violations, the first route $first_violations, see $build/eco.drc.rpt"
    }
    if {![design_is_routed -verbose]} {
        fail "nets without a wire after the ECO route"
    }
    set antenna_violations [check_antennas -report_file $build/eco.antenna.rpt]
    if {$antenna_violations != 0} {
        fail "$antenna_violations antenna violations, see $build/eco.antenna.rpt"
    }
    if {[catch {check_placement -verbose -report_file_name $build/eco_placement.rpt} message]} {
        fail "check_placement: $message"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 0
        }
    }

    # timing on the new wires
    extract_routed $build/eco_after.spef
    report_stage eco_after
    report_corners eco_after
    puts "eco: round $round, [expr {[clock seconds] - $start}] s"

    # A slew miss alone ends the rounds. Repair reads wire load models on the
    # extracted wires (EST-0027), so a second round does not see it: in
    # clean-r2 the tile's second round rerouted 10 nets and left the same 2
    # slew misses, and the top's stopped on a net whose global route no
    # longer reached its pins (RSZ-0074).
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    puts "eco: round $round, $slews slew violations"
    foreach entry [expr {[llength $partitions] ? [partition_offsets] : {}}] {
        lassign $entry inst late early
        puts [format "eco: round %d, %s port registers %+.1f ps from the mean at the slow corner, %+.1f ps at the fast" \
            $round [$inst getName] $late $early]
    }
    # The round's own edits move clock arrivals too, so a port register that
    # the round left more than 35 ps from the mean gets a second round: in
    # top-r10 the report FIFO's slot[87] register was 54 ps late at SS
    # after the first.
    if {$setup >= 0 && $hold >= 0 && ($round == 2 || [port_registers_off] == 0)} break
}

write_db $build/eco.odb
