source [file join [file dirname [info script]] common.tcl]

read_db $::env(PLACED)
read_constraints $root/constraints/$block_name.func.sdc
use_cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macro clocks off the tree
# The tree builder would put the SRAMs and partitions on a macro tree of
# their own. They are taken off and hung on the register tree afterwards,
# each from a point that leads the registers: an SRAM so that the 50 ps input
# hold of every SRAM pin is met by skew rather than by delay cells, and a
# partition by the clock latency of its own port registers, which its routed
# view's flow measured, so that they and the top's registers see the clock
# together.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
    }
}
foreach iterm $sram_clocks {
    $iterm disconnect
}

# clock tree
# The platform estimates clock wires at 51 ohm/um, and M5 has about 19.
# Leaf clusters are held to 16 um across, less than a macro column with its
# halos (18.72 um), so that no leaf net spans an SRAM. The builder's own
# choice of 50 um let leaf nets in run tile-r7 reach 40 um and more from
# the channels round the SRAMs, and the registers behind them were clocked up
# to 80 ps apart. Gated and free branches are balanced by level.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 16 \
    -balance_levels -repair_clock_nets -apply_ndr none

# root delay
# At the top the trunk from the clock pin reaches the spine 170 ps in, and
# the east tiles' clock pins, 150 um on, cannot be clocked early enough to
# lead the top's registers by the tiles' own port register latency: in
# top-r5 they led by 229 and 235 ps of 281. A level that sets
# root_delay_stages gets that many buffers ahead of the builder's two tree
# roots, behind the trunk, so that its registers are clocked later and the
# partitions' taps on the trunk lead them by their latency (on top-r5's
# placement: 277 and 284 ps, with the partitions' port registers 45 ps
# apart where they were 80 ps).
if {[info exists root_delay_stages]} {
    set tree_roots {}
    foreach name {clkbuf_0_core_clk clkbuf_regs_0_core_clk} {
        set tree_root [$block findInst $name]
        if {$tree_root eq "NULL"} {
            fail "no tree root $name"
        }
        lappend tree_roots $tree_root
    }
    estimate_parasitics -placement
    for {set stage 0} {$stage < $root_delay_stages} {incr stage} {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach tree_root $tree_roots {
            lassign [$tree_root getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_full_name [get_pins [$tree_root getName]/A]]
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {double($sum_x) / [llength $tree_roots] / $dbu}] [expr {double($sum_y) / [llength $tree_roots] / $dbu}]] \
            -buffer_name root_delay_$stage -net_name root_delay_net_$stage
        set net [[[lindex $tree_roots 0] findITerm A] getNet]
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tree_roots [list [$iterm getInst]]
            }
        }
    }
    puts "cts: $root_delay_stages buffers ahead of the tree roots"
}

# clock buffers over their loads
# The builder leaves some leaf buffers far from their registers: in top-r5
# leaf buffers stood in the core's east edge channel, 55 um from the queue
# registers they clocked, which then had 105 ps of clock slew. A leaf buffer
# with a load more than 25 um away is moved to the centre of its loads.
proc clock_loads {inst} {
    set loads {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}
proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {double(abs($inst_x - $x) + abs($inst_y - $y)) / $::dbu}]
}
set tree_buffers [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $input eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$input getBTerms]] > 0} continue
    dict set tree_buffers [$inst getName] $inst
}
set moved 0
dict for {name inst} $tree_buffers {
    set loads [clock_loads $inst]
    if {[llength $loads] == 0} continue
    set leaf 1
    set furthest 0.0
    set sum_x 0.0
    set sum_y 0.0
    lassign [$inst getLocation] x y
    foreach iterm $loads {
        set load [$iterm getInst]
        if {[dict exists $tree_buffers [$load getName]]} {
            set leaf 0
        }
        set furthest [expr {max($furthest, [distance $load $x $y])}]
        set box [$load getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {!$leaf || $furthest < 25.0} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / [llength $loads] - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / [llength $loads] - [$master getHeight] / 2.0)}]
    incr moved
}
puts "cts: $moved leaf buffers moved to the centre of their registers"
detailed_placement

# far branches
# A branch buffer can drive leaf buffers far from it: in tile-r12 one BUFx12
# drove eight of them up to 88 um away, and once routed their inputs had
# 406 ps of slew. On a branch net whose loads lie more than the level's
# branch_star_limit from its driver in all, loads more than 40 um away get a
# repeater at the centre of each group of them that lies within 30 um. At
# the top such repeaters on the upper tree spread the registers' clock
# arrivals from 21 to 34 ps (one sigma), so only the tile sets the limit.
estimate_parasitics -placement
set repeaters 0
dict for {name inst} [expr {[info exists branch_star_limit] ? $tree_buffers : {}}] {
    lassign [$inst getLocation] x y
    set far {}
    set star 0.0
    foreach iterm [clock_loads $inst] {
        set load [$iterm getInst]
        set star [expr {$star + [distance $load $x $y]}]
        if {[dict exists $tree_buffers [$load getName]] && [distance $load $x $y] > 40.0} {
            lappend far [list [distance $load $x $y] $iterm]
        }
    }
    if {$star <= $branch_star_limit} continue
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far] > 0} {
        set seed [[lindex $far 0 1] getInst]
        lassign [$seed getLocation] seed_x seed_y
        set group {}
        set rest {}
        foreach entry $far {
            if {[distance [[lindex $entry 1] getInst] $seed_x $seed_y] <= 30.0} {
                lappend group [lindex $entry 1]
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
            lappend pins [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
            -buffer_name branch_clkrep_$repeaters -net_name branch_clkrep_net_$repeaters
        [[lindex $group 0] getNet] setSigType CLOCK
        incr repeaters
    }
}
puts "cts: $repeaters repeaters on far branches"

# macro clock taps
# Each macro gets a buffer of its own beside its clock pin, fed from the
# ungated tree net whose arrival puts the pin its lead ahead of the mean
# register, at the slow corner: 80 ps for an SRAM, the port register latency
# for a partition. A second pass corrects each choice by the delay that its
# buffer and wire turned out to have.
set sram_lead 80.0
proc macro_lead {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master ni $::partitions} {
        return $::sram_lead
    }
    set file [file dirname $::build]/$master/${master}_SS.latency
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
set tap_delay 40.0
set distance_cost 0.2
# A partition's tap lies far from its pin, behind a BUFx24 every 130 um. Its
# distance is costed lightly and counted as delay at 0.45 ps/um, about that
# of such a chain: costed like an SRAM's, with BUFx12 every 80 um, the east
# tiles' taps in top-r5 were chosen near their pins and led by 229 and 235 ps
# of 281.
proc tap_terms {iterm} {
    if {[[[$iterm getInst] getMaster] getName] in $::partitions} {
        return {0.45 0.02}
    }
    return [list 0.0 $::distance_cost]
}
proc tap_cell {iterm} {
    if {[[[$iterm getInst] getMaster] getName] in $::partitions} {
        return {BUFx24_ASAP7_75t_L 130.0}
    }
    return {BUFx12_ASAP7_75t_L 80.0}
}
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc ungated {inst} {
    while {$inst ne "NULL"} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set inst [clock_driver $net]
    }
    return 0
}
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    return [expr {$sum / $count}]
}
proc sram_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc collect_taps {} {
    set ::taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sram_clkbuf* [$inst getName]] || [string match sram_clkrep* [$inst getName]] || ![ungated $inst]} continue
        if {[[$inst findITerm Y] getNet] eq "NULL"} continue
        set output [get_pins [$inst getName]/Y]
        lappend ::taps [list [[[$inst findITerm Y] getNet] getName] [clock_arrival $output] {*}[$inst getLocation]]
    }
    if {[llength $::taps] == 0} {
        fail "the clock tree has no ungated buffer"
    }
}
proc best_tap {x y target delay {terms {}}} {
    if {$terms eq {}} {
        set terms [list 0.0 $::distance_cost]
    }
    lassign $terms rate distance_cost
    set best {}
    set best_cost 0
    foreach tap $::taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set cost [expr {abs($arrival + $delay + $rate * $distance - $target) + $distance_cost * $distance}]
        if {$best eq {} || $cost < $best_cost} {
            set best [list $net $arrival]
            set best_cost $cost
        }
    }
    return $best
}

# clock gates
# The RTL instantiates each gate as an ICGx1, which drove its branch's leaf
# buffers slowly, and the builder balanced gated against free branches only
# by level: in tile-r11 the Doppler gate's registers were clocked up to
# 114 ps after the mean register, one of them a port register, and at the
# top the report merge queue's gated entries were late enough to miss hold
# from their ungated launch registers. Each gate is sized up, and then fed
# from the ungated tree net whose arrival brings the mean of its registers to
# the mean of the ungated ones, in two passes: the second corrects each
# choice by the wire that the first turned out to give.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
    fail "no ICGx4_ASAP7_75t_L master"
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        lappend gates $inst
    }
}
puts "cts: [llength $gates] clock gates sized to ICGx4"
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return NULL
        }
        set net [input_net $driver]
    }
    return NULL
}
proc gate_excess {} {
    set free_sum 0.0
    set free_count 0
    set sums [dict create]
    set counts [dict create]
    foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [clock_arrival $pin]
        set gate [gate_of $inst]
        if {$gate eq "NULL"} {
            set free_sum [expr {$free_sum + $arrival}]
            incr free_count
        } else {
            dict incr counts [$gate getName]
            dict set sums [$gate getName] [expr {([dict exists $sums [$gate getName]] ? [dict get $sums [$gate getName]] : 0.0) + $arrival}]
        }
    }
    set excess [dict create]
    if {$free_count == 0} {
        return $excess
    }
    set free_mean [expr {$free_sum / $free_count}]
    dict for {name sum} $sums {
        dict set excess $name [expr {$sum / [dict get $counts $name] - $free_mean}]
    }
    return $excess
}
if {[llength $gates] > 0} {
    read_constraints $root/constraints/$block_name.func.sdc
    set_propagated_clock [all_clocks]
    set best_feed [dict create]
    for {set pass 0} {$pass < 5} {incr pass} {
        estimate_parasitics -placement
        report_worst_slack -max
        collect_taps
        set moved 0
        set worst 0.0
        dict for {name excess} [gate_excess] {
            if {abs($excess) > abs($worst)} {
                set worst $excess
            }
            set gate [$block findInst $name]
            set clock_pin [$gate findITerm CLK]
            if {![dict exists $best_feed $name] || abs($excess) < [lindex [dict get $best_feed $name] 0]} {
                dict set best_feed $name [list [expr {abs($excess)}] [[$clock_pin getNet] getName]]
            }
            if {abs($excess) < 10.0} continue
            set feed [clock_driver [$clock_pin getNet]]
            if {$feed eq "NULL"} continue
            set feed_arrival [clock_arrival [get_pins [$feed getName]/Y]]
            lassign [$gate getLocation] x y
            lassign [best_tap $x $y [expr {$feed_arrival - $excess}] 0.0] tap_name
            if {$tap_name ne [[$clock_pin getNet] getName]} {
                $clock_pin disconnect
                $clock_pin connect [$block findNet $tap_name]
                incr moved
            }
        }
        puts [format "cts: gate pass %d, worst branch offset %.1f ps, %d gates fed again" $pass $worst $moved]
    }

    # A gate's new tap moves its wire as well, and the passes can swing back
    # and forth, so each gate ends on the tap that gave it the least offset.
    estimate_parasitics -placement
    report_worst_slack -max
    dict for {name excess} [gate_excess] {
        set clock_pin [[$block findInst $name] findITerm CLK]
        if {abs($excess) < [lindex [dict get $best_feed $name] 0]} continue
        set tap_name [lindex [dict get $best_feed $name] 1]
        if {$tap_name ne [[$clock_pin getNet] getName]} {
            $clock_pin disconnect
            $clock_pin connect [$block findNet $tap_name]
        }
    }
    estimate_parasitics -placement
    report_worst_slack -max
    set handle [open $build/cts.gates.txt w]
    dict for {name excess} [gate_excess] {
        puts $handle [format "%-60s %7.1f ps after the ungated registers' mean" $name $excess]
    }
    close $handle
}

# far sinks
# The builder hangs a few registers straight on a branch net, up to 52 um
# from its buffer in tile-r12's tree; in tile-r11 one of them had 78 ps of
# clock slew at TT. Such a straggler, more than 20 um from its net's driver,
# gets a leaf buffer of its own beside it. A net with more than two of them
# is left as built: at the top the report merge queue's entries hang on
# their clock gates, and 1,170 of their registers lay that far.
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    set stragglers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} continue
        lassign [$inst getLocation] x y
        if {double(abs($x - $dx) + abs($y - $dy)) / $dbu > 20.0} {
            lappend stragglers $iterm
        }
    }
    if {[llength $stragglers] <= 2} {
        lappend far_sinks {*}$stragglers
    }
}
set index 0
foreach iterm $far_sinks {
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
        -load_pins [list [get_full_name [sram_pin $iterm]]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name far_clkbuf_$index -net_name far_clk_$index
    [$iterm getNet] setSigType CLOCK
    incr index
}
puts "cts: $index far sinks given a leaf buffer"

read_constraints $root/constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set mean_arrival [mean_register_arrival]
collect_taps

# all pins are joined before the first buffer, since the resizer refuses
# nets changed behind its back since the last estimate
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    lassign [best_tap $x $y [expr {$mean_arrival - [macro_lead $iterm]}] $tap_delay [tap_terms $iterm]] tap_name
    $iterm connect [$block findNet $tap_name]
}
estimate_parasitics -placement
set index 0
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [tap_cell $iterm] 0] \
        -load_pins [list [get_full_name [sram_pin $iterm]]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clkbuf_$index -net_name sram_clk_$index
    [$iterm getNet] setSigType CLOCK
    incr index
}

estimate_parasitics -placement
report_worst_slack -max
foreach iterm $sram_clocks {
    set buffer [clock_driver [$iterm getNet]]
    set tap [input_net $buffer]
    set tap_arrival [clock_arrival [get_pins [$buffer getName]/A]]
    set delay [expr {[clock_arrival [sram_pin $iterm]] - $tap_arrival}]
    lassign [$iterm getAvgXY] found x y
    lassign [best_tap $x $y [expr {$mean_arrival - [macro_lead $iterm]}] $delay [tap_terms $iterm]] tap_name
    if {$tap_name ne [$tap getName]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$block findNet $tap_name]
    }
}

# long taps
# A partition's clock pin leads the top's registers by its own port register
# latency, so its tap can lie near the root, far from the pin: in top-r4 such
# a tap net reached 515 ps of slew at the slow corner. A tap net longer than
# 100 um gets repeaters every 80 um on the line from its tap to the pin's
# buffer, and its tap is then chosen again from the first repeater with the
# delay that the chain turned out to have.
proc chain_head {buffer} {
    set head $buffer
    while 1 {
        set driver [clock_driver [input_net $head]]
        if {$driver eq "NULL" || ![string match sram_clkrep* [$driver getName]]} {
            return $head
        }
        set head $driver
    }
}
set long_taps {}
foreach iterm $sram_clocks {
    set buffer [clock_driver [$iterm getNet]]
    set tap [clock_driver [input_net $buffer]]
    if {$tap eq "NULL"} continue
    lassign [$buffer getLocation] bx by
    lassign [$tap getLocation] tx ty
    set length [expr {double(abs($tx - $bx) + abs($ty - $by)) / $dbu}]
    if {$length > 100.0} {
        lappend long_taps [list $buffer $bx $by $tx $ty $length {*}[tap_cell $iterm]]
    }
}
# the taps were joined behind the resizer's back
if {[llength $long_taps] > 0} {
    estimate_parasitics -placement
}
set repeaters 0
foreach entry $long_taps {
    lassign $entry buffer bx by tx ty length cell spacing
    set steps [expr {int(ceil($length / $spacing))}]
    set load [$buffer findITerm A]
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set rx [expr {($bx + ($tx - $bx) * $fraction) / double($dbu)}]
        set ry [expr {($by + ($ty - $by) * $fraction) / double($dbu)}]
        insert_buffer -buffer_cell $cell \
            -load_pins [list [get_full_name [get_pins [[$load getInst] getName]/A]]] \
            -location [list $rx $ry] \
            -buffer_name sram_clkrep_$repeaters -net_name sram_clkrep_net_$repeaters
        [$load getNet] setSigType CLOCK
        set load [[clock_driver [$load getNet]] findITerm A]
        incr repeaters
    }
}
puts "cts: $repeaters repeaters on long macro taps"
if {$repeaters > 0} {
    estimate_parasitics -placement
    report_worst_slack -max
    foreach iterm $sram_clocks {
        set buffer [clock_driver [$iterm getNet]]
        set head [chain_head $buffer]
        if {$head eq $buffer} continue
        set tap [input_net $head]
        set delay [expr {[clock_arrival [sram_pin $iterm]] - [clock_arrival [get_pins [$head getName]/A]]}]
        lassign [$head getLocation] x y
        lassign [best_tap $x $y [expr {$mean_arrival - [macro_lead $iterm]}] $delay [tap_terms $iterm]] tap_name
        if {$tap_name ne [$tap getName]} {
            [$head findITerm A] disconnect
            [$head findITerm A] connect [$block findNet $tap_name]
        }
    }
}

# partition lead padding
# A partition whose clock pin lies near the early trunk finds no tap late
# enough: in top-r6 the tiles beside the trunk led the top's registers by 313.6
# and 317.0 ps of 285.5, and the transform by 265.3 of 213.4, which put the
# partitions' port registers 65.5 ps apart at the slow corner against the
# 47.05 ps of the port budgets. Such a pin gets BUFx12 stages ahead of its own
# buffer, beside it, until it leads by no more than 10 ps over its latency.
set pad_limit 10.0
set pads 0
for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    report_worst_slack -max
    set mean [mean_register_arrival]
    set padded 0
    foreach iterm $sram_clocks {
        if {[[[$iterm getInst] getMaster] getName] ni $partitions} continue
        set excess [expr {$mean - [clock_arrival [sram_pin $iterm]] - [macro_lead $iterm]}]
        if {$excess <= $pad_limit} continue
        set buffer [clock_driver [$iterm getNet]]
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
            -load_pins [list [get_full_name [get_pins [$buffer getName]/A]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name partition_clkpad_$pads -net_name partition_clkpad_net_$pads
        [[$buffer findITerm A] getNet] setSigType CLOCK
        puts [format "cts: %s led %.1f ps over its latency, one more pad" [get_full_name [sram_pin $iterm]] $excess]
        incr pads
        incr padded
    }
    if {$padded == 0} break
}
puts "cts: $pads pad buffers ahead of partition clock pins"

# legal placement
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/cts_placement.rpt} message]} {
    fail "check_placement: $message"
}

# timing with the built tree
set ::clock_tree_built 1
read_constraints $root/constraints/$block_name.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints
report_clock_skew > $build/cts.skew.txt
report_stage cts

# macro lead over the registers
set mean [mean_register_arrival]
set handle [open $build/cts.sram_clocks.txt w]
puts $handle [format "mean register clock arrival %.1f ps at the slow corner" $mean]
foreach iterm $sram_clocks {
    set arrival [clock_arrival [sram_pin $iterm]]
    puts $handle [format "%-45s %7.1f ps, lead %6.1f ps of %6.1f ps" [get_full_name [sram_pin $iterm]] $arrival [expr {$mean - $arrival}] [macro_lead $iterm]]
}
close $handle

write_db $build/cts.odb
