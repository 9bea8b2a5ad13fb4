set block_name $::env(DESIGN)
set build $::env(OUT_DIR)
set flow_dir [file normalize [file dirname [info script]]]
set root [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}]

set_thread_count $::env(FLOW_THREADS)

source $flow_dir/$block_name/setup.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat $::env(FLOW_VTS) $::env(REPAIR_VTS)] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach partition $partitions {
    read_lef [file dirname $build]/$partition/$partition.lef
}

# timing views, one corner a session
source $platform/liberty_suppressions.tcl
foreach lib [concat $::env(LIBS_$corner) $::env(REPAIR_LIBS_$corner)] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $partitions {
    read_liberty [file dirname $build]/$partition/${partition}_$corner.lib
}

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc use_cells {} {
    foreach pattern $::env(DONT_USE) {
        set_dont_use [get_lib_cells -quiet $pattern]
    }
    set_dont_use [get_lib_cells -quiet *_ASAP7_75t_R]
    # flops, latches, clock gates and clock cells stay LVT
    foreach vt $::env(REPAIR_VTS) {
        foreach pattern {DFF* SDF* DHL* DLL* ICG* ASYNC* CKINV*} {
            set_dont_use [get_lib_cells -quiet ${pattern}_ASAP7_75t_$vt]
        }
    }
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# An SDC query that matches nothing only warns in OpenSTA. The flow reads
# every SDC with strict queries, so such a constraint stops the stage. The
# global commands are wrapped: they are imported from sta, so wrapping
# sta's own would leave them untouched.
proc read_constraints {file} {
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
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$status} {
        fail "$file: $message"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
        fail "check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

# worst endpoints with their logic depth, buffers not counted
proc write_paths {file} {
    set handle [open $file w]
    puts $handle [format "%9s %6s  %s" slack_ps levels "startpoint -> endpoint"]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
        set levels 0
        foreach point [lrange [get_property $path_end points] 1 end] {
            set pin [get_property $point pin]
            if {[sta::pin_direction $pin] ne "output"} continue
            # a port's pin belongs to the top instance, which has no cell
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL" || [string match {BUF*} [$cell name]]} continue
            incr levels
        }
        puts $handle [format "%9.1f %6d  %s -> %s" [get_property $path_end slack] $levels \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $handle
}

proc report_stage {stage} {
    set file $::build/$stage.timing.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
    report_design_area >> $file
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isPhysicalOnly] || [[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr fast
        }
    }
    set share [expr {$cells ? 100.0 * $fast / $cells : 0.0}]
    set handle [open $file a]
    puts $handle [format "slvt %d of %d cells, %.1f%%" $fast $cells $share]
    close $handle
    write_paths $::build/$stage.paths.txt
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: wns %.1f ps, tns %.1f ps, slvt %.1f%%" $stage $wns $tns $share]
}
