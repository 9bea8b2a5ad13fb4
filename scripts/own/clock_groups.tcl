set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/own/scan_walk.tcl

# targets
# Port registers are held to the sign-off's clock bar for this kit: within 5%
# of the clock's locked period, or 30 ps if that is more, of the mean arrival
# at the clock's registers. The locked limits give only the period.
set port_share 0.05
set port_floor 30.0
# Targets without a locked limit: SRAM clock pins ahead of the other
# registers of their clock on average, partition clock pins within 47.05 ps
# of each other where the partitions' port registers see the clock, and the
# two stages of each synchronizer within 47.05 ps of each other at either
# clock, because the hop between them is a hold path whatever the period.
set sram_lead 0.0
set partition_skew 47.05
set sync_skew 47.05
set sram_masters {fakeram_256x64 fakeregfile_*}
set register_masters {^(DFFH|SDFH|ASYNC_DFFH)\w*_ASAP7_75t_(SL|L|R)$}

set failures {}

proc finding {message} {
    lappend ::failures $message
    puts "finding: $message"
}

proc stop {} {
    puts "[llength $::failures] findings"
    puts "CLOCK SESSION FAIL"
    exit 1
}

proc must {label script} {
    if {[catch {uplevel 1 $script} message]} {
        finding "$label: $message"
        stop
    }
}

foreach name {OWN_LEVEL OWN_CORNER OWN_DATABASE OWN_SPEF OWN_SDC OWN_LIBS OWN_MACROS OWN_PERIODS OWN_PARTITIONS} {
    if {![info exists ::env($name)]} {
        finding "no $name given"
        stop
    }
}
set level $::env(OWN_LEVEL)
set corner $::env(OWN_CORNER)
puts "clock groups of $level at $corner"

# layout and timing views
must "read_db $::env(OWN_DATABASE)" {read_db $::env(OWN_DATABASE)}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finding "the database holds no block"
    stop
}
if {[$block getName] ne $level} {
    finding "the database holds [$block getName], not $level"
    stop
}
suppress_msg 1212
foreach lib $::env(OWN_LIBS) {
    must "read_liberty $lib" {read_liberty $lib}
}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set inst [$iterator next]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] && [$inst liberty_cell] eq "NULL"} {
        finding "[get_full_name $inst] ([$master getName]) has no timing view"
    }
}
$iterator finish
if {[llength $failures]} stop

# parasitics
sta::redirect_string_begin
set status [catch {read_spef $::env(OWN_SPEF)} message]
set text [sta::redirect_string_end]
if {$status} {
    finding "read_spef $::env(OWN_SPEF): $message"
    stop
}
set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|\[WARNING)}]
if {[llength $warnings]} {
    finding "read_spef $::env(OWN_SPEF) gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    stop
}

# constraints after the tree, with strict queries as in the flow
set ::clock_tree_built 1
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::loose_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
set status [catch {read_sdc $::env(OWN_SDC)} message]
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}
if {$status} {
    finding "read_sdc $::env(OWN_SDC): $message"
    stop
}
set_propagated_clock [all_clocks]
must "timing update" {sta::worst_slack_cmd max}

# clock periods from the locked limits, the first matching entry binding
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period ""
    foreach {pattern value} $::env(OWN_PERIODS) {
        if {[string match $pattern $name]} {
            set period [expr {$value * 1000.0}]
            break
        }
    }
    if {$period eq ""} {
        finding "the locked limits give no period for $name"
        continue
    }
    dict set clocks $name $period
}
if {[dict size $clocks] == 0} {
    finding "no clock with a locked period"
    stop
}

# port registers
# A register is a port register when its D or SI pin is driven from an input
# port, or one of its outputs drives an output port, through repeaters alone.
# Scan inputs count because they are timed in the functional mode too.
proc from_input {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} {
                return 0
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return 0
}

proc to_output {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return 0
}

proc is_port_register {inst} {
    foreach name {D SI} {
        set data [$inst findITerm $name]
        if {$data ne "NULL" && [from_input [$data getNet]]} {
            return 1
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [to_output [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

# Arrival is that of the clock's rising edge at the pin, midway between the
# early and late arrival, returned with the clock's name. The path tag names
# the clock and its source edge, and a tag that cannot be read counts as a
# finding.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set clock ""
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || [string match "* unclocked *" [$path tag]]} {
            error "no clock arrival"
        }
        if {![regexp {\m(\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] -> source edge]} {
            error "path tag not understood: [$path tag]"
        }
        if {$clock ne "" && $source ne $clock} {
            error "reached by $clock and $source"
        }
        set clock $source
        if {$edge ne "^"} {
            error "clocked by the falling edge of $clock"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [list $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
}

# partitions and their port registers' clock latency from the views
set partitions {}
set latencies {}
foreach {module latency} $::env(OWN_PARTITIONS) {
    lappend partitions $module
    if {$latency eq "-"} continue
    if {![string is double -strict $latency]} {
        finding "the $module view gives a latency that is no number: $latency"
        continue
    }
    dict set latencies $module $latency
}
set partition_insts {}
set sram_insts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
        lappend partition_insts [$inst getName]
    }
    foreach pattern $sram_masters {
        if {[string match $pattern $master]} {
            lappend sram_insts [$inst getName]
        }
    }
}

# synchronizer stages
# Synthesis names the second stage of sync_2ff after its output (q_reg), so
# the second stage is the register whose D pin the first stage reaches
# through repeaters and at most two gates (its synchronous reset).
proc second_stage {inst} {
    set found {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pending [list [$iterm getNet] 0 0]
        }
    }
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net gates hops
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[regexp $::register_masters [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $load
                }
            } elseif {![$master isBlock] && $hops < 64} {
                set next [expr {$gates + ![is_repeater $master]}]
                if {$next > 2} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] $next [expr {$hops + 1}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

set partners {}
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![string match *stage1_reg $plain]} continue
    set second [second_stage $inst]
    if {[llength $second] != 1} {
        finding "synchronizer first stage $plain drives [llength $second] registers at D, not one"
        continue
    }
    dict set partners $plain [string map {\\ {}} [[lindex $second 0] getName]]
}
set second_stages [dict values $partners]

# groups
set groups {port sram partition sync other}
set labels {port "port registers" sram "SRAM clock pins" partition "partition pins" sync "synchronizer stages" other "other registers"}
set found_partitions {}
set found_srams {}
dict for {clock period} $clocks {
    foreach group [concat all $groups] {
        set members($clock,$group) {}
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[catch {arrival $pin} found]} {
            finding "[get_full_name $pin]: $found"
            continue
        }
        lassign $found source time
        if {$source ne $clock} {
            finding "[get_full_name $pin] is reached by $source and $clock"
            continue
        }
        if {$name in $partition_insts} {
            if {[get_name $pin] ne "core_clk"} {
                finding "partition clock pin [get_full_name $pin] is not core_clk"
                continue
            }
            set group partition
            lappend found_partitions $name
        } elseif {$name in $sram_insts} {
            lappend members($clock,all) [list $name $time]
            continue
        } elseif {[[$inst getMaster] isBlock]} {
            finding "[get_full_name $pin] is the clock pin of macro $master, which is in no group"
            continue
        } elseif {![regexp $register_masters $master]} {
            finding "register $name is a $master, not a rising-edge flop"
            continue
        } else {
            set plain [string map {\\ {}} $name]
            set group other
            if {[is_port_register $inst]} {
                set group port
            }
            if {[string match *stage1_reg $plain] || [string match *stage2_reg $plain] || $plain in $second_stages} {
                # a first stage that samples a port is judged in both groups
                if {$group eq "port"} {
                    lappend members($clock,port) [list $plain $time]
                }
                set group sync
            }
            set name $plain
        }
        lappend members($clock,$group) [list $name $time]
        if {$group ne "partition"} {
            lappend members($clock,all) [list $name $time]
        }
    }
}

# SRAM clock pins
# Every pin of an SRAM that a clock reaches is counted, because the timer's
# register list names only one of the two clock pins of a register file.
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set inst [$iterator next]
    set name [[sta::sta_to_db_inst $inst] getName]
    if {$name ni $sram_insts} continue
    foreach pin [get_pins -of_objects $inst -filter is_clock] {
        if {[catch {arrival $pin} found]} {
            finding "[get_full_name $pin]: $found"
            continue
        }
        lassign $found clock time
        if {![dict exists $clocks $clock]} {
            finding "[get_full_name $pin] is reached by $clock, which has no locked period"
            continue
        }
        lappend members($clock,sram) [list [get_full_name $pin] $time]
        lappend found_srams $name
    }
}
$iterator finish

# expected members
foreach name $partition_insts {
    if {$name ni $found_partitions} {
        finding "partition $name has no clocked core_clk pin"
    }
}
if {[llength $partitions] && [llength $partition_insts] == 0} {
    finding "no instance of the partitions [join $partitions {, }]"
}
foreach name $sram_insts {
    if {$name ni $found_srams} {
        finding "SRAM $name has no clocked clock pin"
    }
}
foreach macro $::env(OWN_MACROS) {
    foreach pattern $sram_masters {
        if {[string match $pattern $macro] && [llength $sram_insts] == 0} {
            finding "the level names macro $macro, but no SRAM is placed"
        }
    }
}

proc figures {entries} {
    set times [lmap entry $entries {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

proc row {clock label entries judged target result} {
    if {[llength $entries] == 0} {
        puts [format "%-11s %-25s %5d %8s %8s %8s %7s  %-22s %-10s %s" $clock $label 0 - - - - $judged $target $result]
        return
    }
    lassign [figures $entries] count low mean high skew
    puts [format "%-11s %-25s %5d %8.1f %8.1f %8.1f %7.1f  %-22s %-10s %s" \
        $clock $label $count $low $mean $high $skew $judged $target $result]
}

proc mean_of {entries} {
    return [lindex [figures $entries] 2]
}

# table
puts ""
puts "Clock arrival in ps at $corner, the rising edge midway between early and late."
puts [format "%-11s %-25s %5s %8s %8s %8s %7s  %-22s %-10s %s" \
    clock group pins min mean max skew judged target result]
dict for {clock period} $clocks {
    set registers $members($clock,all)
    if {[llength $registers] == 0} {
        finding "$clock reaches no register"
        continue
    }
    set reference [mean_of $registers]

    # port registers against the mean of all registers
    set limit [expr {max($port_share * $period, $port_floor)}]
    set ports $members($clock,port)
    if {[llength $ports] == 0} {
        finding "$clock has no port register"
        row $clock [dict get $labels port] {} "" "" fail
    } else {
        set worst 0.0
        set beyond 0
        foreach entry $ports {
            set offset [expr {abs([lindex $entry 1] - $reference)}]
            if {$offset > $limit} {
                incr beyond
            }
            if {$offset >= $worst} {
                set worst $offset
                set farthest [lindex $entry 0]
            }
        }
        set result pass
        if {$beyond} {
            set result "fail, $beyond beyond"
            finding [format "%s port registers up to %.1f ps from the mean at %s, over %.2f ps, on %d of %d (%s the farthest)" \
                $clock $worst $corner $limit $beyond [llength $ports] $farthest]
        }
        row $clock [dict get $labels port] $ports [format "from mean %.1f" $worst] [format "<= %.2f" $limit] $result
        puts [format "    farthest %s" $farthest]
    }

    # SRAM clock pins ahead of the other registers
    set srams $members($clock,sram)
    set others $members($clock,other)
    if {[llength $srams]} {
        if {[llength $others] == 0} {
            set judged "no other register"
            set result fail
            finding "$clock has SRAM clock pins but no other register to compare them with"
        } else {
            set lead [expr {[mean_of $others] - [mean_of $srams]}]
            set judged [format "lead %.1f" $lead]
            set result pass
            if {$lead < $sram_lead} {
                set result fail
                finding [format "%s SRAM clock pins %.1f ps behind the other registers on average at %s" \
                    $clock [expr {-$lead}] $corner]
            }
        }
        row $clock [dict get $labels sram] $srams $judged [format ">= %.1f" $sram_lead] $result
    } else {
        row $clock [dict get $labels sram] {} "" "" none
    }

    # partition clock pins, and where the views give it, their port registers
    set pins $members($clock,partition)
    if {[llength $pins]} {
        set shifted {}
        foreach entry $pins {
            set master [[[$block findInst [lindex $entry 0]] getMaster] getName]
            if {![dict exists $latencies $master]} {
                set shifted {}
                break
            }
            lappend shifted [list [lindex $entry 0] [expr {[lindex $entry 1] + [dict get $latencies $master]}]]
        }
        set judged_pins [expr {[llength $shifted] ? $shifted : $pins}]
        lassign [figures $judged_pins] count low mean high skew
        set result pass
        if {$skew > $partition_skew} {
            set result fail
            finding [format "%s partition %s %.1f ps apart at %s, over %.2f ps" $clock \
                [expr {[llength $shifted] ? "port registers" : "clock pins"}] $skew $corner $partition_skew]
        }
        set target [format "<= %.2f" $partition_skew]
        if {[llength $shifted]} {
            row $clock [dict get $labels partition] $pins "" "" ""
            row $clock "partition port registers" $shifted [format "skew %.1f" $skew] $target $result
        } else {
            puts "note: no clock latency in the partitions' views, so the pins themselves are judged"
            row $clock [dict get $labels partition] $pins [format "skew %.1f" $skew] $target $result
        }
        foreach entry $pins {
            set master [[[$block findInst [lindex $entry 0]] getMaster] getName]
            set extra [expr {[dict exists $latencies $master] ? [format " + %.1f" [dict get $latencies $master]] : ""}]
            puts [format "    %-9s %8.1f%s" [lindex $entry 0] [lindex $entry 1] $extra]
        }
    }

    # both stages of each synchronizer
    set stages $members($clock,sync)
    if {[llength $stages]} {
        set worst 0.0
        set pair ""
        foreach entry $stages {
            lassign $entry name time
            if {![dict exists $partners $name]} continue
            set index [lsearch -exact -index 0 $stages [dict get $partners $name]]
            if {$index < 0} {
                finding "synchronizer stages $name and [dict get $partners $name] are not both on $clock"
                continue
            }
            set apart [expr {abs($time - [lindex $stages $index 1])}]
            if {$apart >= $worst} {
                set worst $apart
                set pair [regsub {\.?stage1_reg$} $name {}]
            }
        }
        set result pass
        if {$worst > $sync_skew} {
            set result fail
            finding [format "%s synchronizer %s has its stages %.1f ps apart at %s, over %.2f ps" \
                $clock $pair $worst $corner $sync_skew]
        }
        row $clock [dict get $labels sync] $stages [format "pair %.1f" $worst] [format "<= %.2f" $sync_skew] $result
    } elseif {[dict size $clocks] > 1} {
        # a level with two clocks crosses between them through synchronizers
        finding "$clock has no synchronizer stage"
        row $clock [dict get $labels sync] {} "" "" fail
    } else {
        row $clock [dict get $labels sync] {} "" "" none
    }

    if {[llength $others] == 0} {
        finding "$clock has no register outside the groups above"
    }
    row $clock [dict get $labels other] $others "" "" ""
    row $clock "all registers" $registers "reference mean" "" ""
}
puts ""

if {[llength $failures]} stop
puts "CLOCK SESSION PASS"
