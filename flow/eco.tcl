source [file join [file dirname [info script]] corners.tcl]

read_db $build/antenna.odb
if {$::env(ECO) eq "none"} {
    puts "eco: left out at this level, database unchanged"
    write_db $build/eco.odb
    exit
}
read_built_constraints $root/constraints/$block_name.func.sdc
use_cells
set block [ord::get_db_block]
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# port buffers
# Every port that switches needs a buffer of its own between it and the
# logic. Scan stitching joined some scan ports straight to flops, and repair
# took the buffer off others.
set port_buffers 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} continue
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct && [llength [$net getITerms]] == 1} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -buffer_name eco_port_$port_buffers -net_name eco_port_$port_buffers
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

# parasitics of the routed wires
# The kit has one set of extraction rules, read for both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/eco_before.spef
}
unset_case_analysis [get_ports scan_en]
# The shift constraints time scan_en from the mean clock arrival with a
# minimum delay of zero, which the functional constraints leave out.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
report_stage eco_before

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0 || $hold < 0 || $port_buffers > 0} {

    # repair at the slow and fast corners
    # Cells that are neither new nor resized stay where they are while the
    # others are legalized. The clock nets are left as built.
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
            lappend clock_nets $net
        }
    }
    puts "eco: [llength $clock_nets] clock nets left as built"
    repair_design
    repair_timing -setup -setup_margin 5 -skip_last_gasp
    repair_timing -hold -hold_margin 5 -setup_margin 0

    # Hold repair can give up on a few endpoints (RSZ-0064). Each of them
    # gets a buffer of its own ahead of the pin, for up to three rounds.
    for {set round 0} {$round < 3} {incr round} {
        set path_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} break
        set index 0
        foreach path_end $path_ends {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [list [get_full_name [get_property $path_end endpoint]]] \
                -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_$index
            incr index
        }
        puts "eco: round $round, $index hold buffers"
    }
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
            && [dict get $before_insts $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # routing
    # Incremental routing of the changed nets ended in a crash of the detailed
    # router on this database (1,954 connectivity errors, then a segmentation
    # fault in track assignment), so every signal net is routed again on the
    # edited placement. The clock nets keep their wires: routed again, the
    # tree's nets took other paths, and the SRAM clock pins lost 61 ps of
    # their lead over the registers that feed them. A clock net that reaches a
    # resized or new cell is routed again too, since its pin has moved.
    proc changed {net} {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![dict exists $::before_insts $name]
                || [dict get $::before_insts $name] ne [[[$iterm getInst] getMaster] getName]} {
                return 1
            }
        }
        return 0
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && ([$net getSigType] ne "CLOCK" || [changed $net]) && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_global_routing_layer_adjustment M2-M3 0.5
    set_global_routing_layer_adjustment M4-$top_layer 0.3
    if {[catch {global_route -verbose -congestion_report_file $build/eco.congestion.rpt} message]} {
        fail "global route overflows, see $build/eco.congestion.rpt: $message"
    }
    # The router reached the violations that it cannot clear by its sixth
    # pass in the first routing of this tile.
    detailed_route -droute_end_iter 8 -output_drc $build/eco.drc.rpt -verbose 1
    if {[catch {check_placement -verbose -report_file_name $build/eco_placement.rpt} message]} {
        fail "check_placement: $message"
    }
    foreach net $clock_nets {
        $net setDoNotTouch 0
    }
} else {
    puts "eco: no violation, database unchanged"
}

write_db $build/eco.odb
