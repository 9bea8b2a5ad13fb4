set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set failures 0

proc finding {message} {
    incr ::failures
    puts "finding: $message"
}

proc stop {} {
    puts "$::failures findings"
    puts "FLAT SESSION FAIL"
    exit 1
}

# A command that errors leaves nothing later to trust, so the session ends there.
proc must {label script} {
    if {[catch {uplevel 1 $script} message]} {
        finding "$label: $message"
        stop
    }
}

proc captured {label script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$status} {
        puts -nonewline $text
        finding "$label: $message"
        stop
    }
    return $text
}

puts "flat timing $mode $corner"

# cell views
# The kit's SIMPLE library has a timing group on an output pin that OpenSTA
# warns about at every read, so that message is suppressed as in the flow.
# The black boxes made at link are counted below, so their warnings are too.
suppress_msg 1212 198
foreach lib $::env(FLAT_LIBS) {
    must "read_liberty $lib" {read_liberty $lib}
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
    must "read_verilog $netlist" {read_verilog $netlist}
}
must "link_design $top" {link_design $top}

foreach {instance module spef} $::env(FLAT_PARTITIONS) {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
        finding "the top has no instance $instance"
    } elseif {[get_property $cell ref_name] ne $module} {
        finding "$instance is a [get_property $cell ref_name], not a $module"
    } elseif {[$cell liberty_cell] ne "NULL" || [llength [get_cells -quiet $instance/*]] == 0} {
        finding "$instance is a black box, with no netlist of $module"
    }
}

# every partition port but the clock in exactly one port group
foreach {instance module spef} $::env(FLAT_PARTITIONS) {
    set patterns [dict get $::env(FLAT_GROUPS) $module]
    foreach pin [get_pins -quiet $instance/*] {
        set name [get_property $pin name]
        if {$name eq "core_clk"} continue
        set matches 0
        foreach pattern $patterns {
            incr matches [string match $pattern $name]
        }
        if {$matches != 1} {
            finding "$instance/$name is in $matches port groups, not one"
        }
    }
}

# Tap cells are physical only and the kit gives them no timing view, so they
# are the only black boxes allowed.
set boxes [dict create]
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set inst [$iterator next]
    incr leaves
    if {[$inst liberty_cell] eq "NULL"} {
        dict incr boxes [[$inst cell] name]
    }
}
$iterator finish
puts "$leaves leaf instances"
dict for {name count} $boxes {
    if {[string match TAPCELL_ASAP7_75t_* $name]} {
        puts "$count $name tap cells without a timing view"
    } else {
        finding "$count instances of $name have no timing view"
    }
}
if {$failures} stop

# parasitics
# A partition port that the top leaves open has no net there, so the SPEF
# reader warns that it is not connected. That warning is expected and checked.
proc spef_warnings {text instance} {
    set lines [lsearch -all -inline -regexp [split $text "\n"] {^Warning}]
    set open 0
    set others {}
    foreach line $lines {
        if {[regexp {^Warning 1655: .* (\S+) not connected to net \S+\.$} $line -> name]} {
            set path [string map {: /} $name]
            set pin [sta::find_pin [expr {$instance eq "" ? $path : "$instance/$path"}]]
            if {$pin ne "NULL" && [$pin is_hierarchical] && [$pin net] eq "NULL"} {
                incr open
                continue
            }
        }
        lappend others $line
    }
    return [list $open $others]
}

set spef_reads [list {} $::env(FLAT_TOP_SPEF)]
foreach {instance module spef} $::env(FLAT_PARTITIONS) {
    lappend spef_reads $instance $spef
}
foreach {instance spef} $spef_reads {
    set options [expr {$instance eq "" ? {} : [list -path $instance]}]
    set label [expr {$instance eq "" ? "read_spef $spef" : "read_spef -path $instance $spef"}]
    set start [clock milliseconds]
    set text [captured $label {read_spef {*}$options $spef}]
    foreach line [lrange [split [string trimright $text "\n"] "\n"] 0 9] {
        puts $line
    }
    lassign [spef_warnings $text $instance] open others
    puts [format "%s: %.1f s, %d open partition ports" $label [expr {([clock milliseconds] - $start) / 1000.0}] $open]
    if {[llength $others]} {
        finding "$label gave [llength $others] warnings, first: [lindex $others 0]"
    }
}

# Every driver with a load must have its net annotated. A driver without any
# load has no wire in a routed SPEF, so it is counted apart.
proc net_of {pin} {
    if {[$pin is_top_level_port]} {
        set term [$pin term]
        return [expr {$term eq "NULL" ? "NULL" : [$term net]}]
    }
    return [$pin net]
}

proc has_load {pin} {
    set net [net_of $pin]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set loads 1
            break
        }
    }
    $pins finish
    return $loads
}

set report [captured "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
set kind ""
set expected [dict create]
set listed [dict create unannotated {} partial {}]
set unknown {}
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set kind unannotated
        dict set expected $kind $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set kind partial
        dict set expected $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
        dict lappend listed $kind $name
    } elseif {[regexp {^  \S+$} $line] && $kind eq "partial"} {
        # a load that a partially annotated driver's parasitics leave out
    } elseif {[string trim $line] ne ""} {
        lappend unknown $line
    }
}
if {[llength $unknown]} {
    finding "report_parasitic_annotation gave [llength $unknown] lines not understood, first: [lindex $unknown 0]"
}
foreach kind {unannotated partial} {
    if {![dict exists $expected $kind] || [dict get $expected $kind] != [llength [dict get $listed $kind]]} {
        finding "report_parasitic_annotation gave no complete list of $kind drivers"
    }
}
set missing {}
set unloaded 0
foreach name [dict get $listed unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        finding "unannotated driver $name not found in the netlist"
    } elseif {[has_load $pin]} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
puts "$unloaded drivers without a load, not annotated"
if {[llength $missing]} {
    finding "[llength $missing] nets with loads have no parasitics, first: [join [lrange $missing 0 4] {, }]"
}
set partial [dict get $listed partial]
if {[llength $partial]} {
    finding "[llength $partial] nets have partial parasitics, first: [join [lrange $partial 0 4] {, }]"
}
if {$failures} stop

# constraints
# The port budgets count from the mean clock arrival, which the constraints
# find when they are read, so they follow the parasitics as in final timing.
# A query that matches nothing only warns in OpenSTA, so the queries are made
# strict while the SDC is read.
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
set status [catch {read_sdc $::env(FLAT_SDC)} message]
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}
if {$status} {
    finding "read_sdc $::env(FLAT_SDC): $message"
    stop
}
set_propagated_clock [all_clocks]

# Partition registers are timed only when the top's clocks reach them.
set file $out/checks_${mode}_$corner.txt
set text [captured "check_setup" {
    set clean [check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]
}]
set handle [open $file w]
puts $handle $text
close $handle
if {!$clean} {
    finding "check_setup: [lindex [split [string trim $text] "\n"] 0]"
}
set text [captured "check_setup" {check_setup -verbose -unconstrained_endpoints}]
set handle [open $file a]
puts $handle $text
close $handle
puts "[llength [lsearch -all -regexp [split $text "\n"] {^ }]] unconstrained endpoints, listed in $file"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# whole design
set start [clock milliseconds]
set file $out/timing_${mode}_$corner.txt
must "report_checks" {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_clock_skew -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "timing: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
foreach {value check} [list $setup setup $hold hold] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        finding "no constrained $check path in the design"
        stop
    }
}
set results [open $out/results_${mode}_$corner.txt w]
puts $results [format "total %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $mode $corner $setup $setup_total $hold $hold_total]

# worst slack of the paths found, or nothing when none is constrained
proc worst {paths} {
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {![string is double -strict $value] || abs($value) > 1e9} continue
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# A pin is held when a constant reaches its net, from a tie cell of the top
# or from case analysis.
proc held {pin} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        return 1
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        return 0
    }
    set found 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [sta::pin_sim_logic_value $other] in {0 1}} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

# port groups of each partition instance
# A group without a constrained path is a finding. The only exception is a
# group outside the map read path whose every pin is held, which has nothing
# to time and is reported as constant.
set start [clock milliseconds]
set file $out/ports_${mode}_$corner.txt
set reports [open $file w]
set options {-fields {slew cap fanout input hier} -digits 1}
sta::parse_report_path_options report_checks options full 0
set map_groups {lrq_* brq_* brs_* lrs_*}
foreach {instance module spef} $::env(FLAT_PARTITIONS) {
    foreach pattern [dict get $::env(FLAT_GROUPS) $module] {
        set pins [get_pins -quiet $instance/$pattern]
        if {[llength $pins] == 0} {
            finding "$instance has no $pattern ports"
            continue
        }
        set mapped [expr {$instance in $::env(FLAT_TILES) && $pattern in $map_groups}]
        set constant [expr {!$mapped}]
        foreach pin $pins {
            if {![held $pin]} {
                set constant 0
                break
            }
        }
        set line "group $instance $pattern"
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
            set slack [worst $ends]
            if {$slack ne ""} {
                set value [format %.1f $slack]
                puts $reports "\n$instance $pattern $check $value"
                puts -nonewline $reports [captured "report of $instance/$pattern" {sta::report_path_ends $ends}]
                foreach end $ends {
                    if {[get_property $end slack] == $slack} break
                }
                if {$value < 0} {
                    puts $results [format "path %s %s %s %s %s %s" $instance $pattern $check $value \
                        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
                }
            } elseif {$constant} {
                set value constant
            } else {
                finding "no constrained $check path through $instance/$pattern"
                set value none
            }
            append line " $check $value"
        }
        puts $results $line
        if {$mapped} {
            puts $results "port $instance [string trimright $pattern _*] [lrange $line 3 end]"
        }
    }
}
close $reports
puts [format "groups: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# hold inside each partition instance, from its registers to its own endpoints
set start [clock milliseconds]
foreach {instance module spef} $::env(FLAT_PARTITIONS) {
    set cells [get_cells -quiet $instance/*]
    set slack [worst [find_timing_paths -from $cells -to $cells -path_delay min -group_path_count 1]]
    if {$slack eq ""} {
        finding "no constrained hold path inside $instance"
        puts $results "inside $instance $module hold none"
    } else {
        puts $results [format "inside %s %s hold %.1f" $instance $module $slack]
    }
}
puts [format "inside: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $results

if {$failures} stop
puts "FLAT SESSION DONE"
