source [file join [file dirname [info script]] corners.tcl]

read_db $build/repaired.odb
read_built_constraints $root/constraints/$block_name.func.sdc
use_cells

# pin corridors
# A partition's pins are reached by the top from outside its edge. A wire of
# another net on a track between two pins, close to the edge, left the top no
# access to a transform input (DRT-0073), so the tracks between pins are
# blocked for the first 0.3 um inside the edge. A blockage wider than the
# minimum width needs 0.072 um of spacing on M4 and M5, so it keeps that
# from each pin: at 0.024 um the tile's pin wires broke the spacing 20 times
# in run tile-r9, and at 0.048 um 22 times in tile-r10 and 476 times in
# xform-r8. Pins two tracks apart leave no room for one.
if {$grid_script eq "partition_grid.tcl"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set depth [expr {round(0.3 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set spacing 72
    set edges [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$box xMin] == [$die xMin]} {
                    set edge left
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge right
                } elseif {[$box yMax] == [$die yMax]} {
                    set edge top
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge bottom
                } else {
                    continue
                }
                set span [expr {$edge in {left right} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
                dict lappend edges [list $edge [$layer getName]] $span
            }
        }
    }
    set corridors 0
    dict for {key spans} $edges {
        lassign $key edge layer_name
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set spans [lsort -integer -index 0 $spans]
        for {set index 1} {$index < [llength $spans]} {incr index} {
            set low [expr {[lindex $spans [expr {$index - 1}] 1] + $spacing}]
            set high [expr {[lindex $spans $index 0] - $spacing}]
            if {$high - $low < 24} continue
            switch $edge {
                left { odb::dbObstruction_create $block $layer [$die xMin] $low [expr {[$die xMin] + $depth}] $high }
                right { odb::dbObstruction_create $block $layer [expr {[$die xMax] - $depth}] $low [$die xMax] $high }
                top { odb::dbObstruction_create $block $layer $low [expr {[$die yMax] - $depth}] $high [$die yMax] }
                bottom { odb::dbObstruction_create $block $layer $low [$die yMin] $high [expr {[$die yMin] + $depth}] }
            }
            incr corridors
        }
    }
    puts "global_route: $corridors blockages between edge pins"

    # The layers next to a pin's layer are blocked too, over each edge pin
    # and 0.05 um to either side of it, 0.2 um deep, so that the top can
    # reach every pin from above or below. The transform had routed a signal
    # on M5 along its east edge over 204 of its 240 M4 pins, and the top
    # shorted to it (run top-r2: config_alpha[0] to rng_sym[3] in sign-off's
    # LVS). The abstract leaves out only what lies inside these windows.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set neighbour_depth [expr {round(0.2 * $dbu)}]
    set neighbour_side [expr {round(0.05 * $dbu)}]
    set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set neighbours 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$x0 == [$die xMin]} {
                    set area [list $x0 [expr {$y0 - $neighbour_side}] [expr {$x0 + $neighbour_depth}] [expr {$y1 + $neighbour_side}]]
                } elseif {$x1 == [$die xMax]} {
                    set area [list [expr {$x1 - $neighbour_depth}] [expr {$y0 - $neighbour_side}] $x1 [expr {$y1 + $neighbour_side}]]
                } elseif {$y1 == [$die yMax]} {
                    set area [list [expr {$x0 - $neighbour_side}] [expr {$y1 - $neighbour_depth}] [expr {$x1 + $neighbour_side}] $y1]
                } elseif {$y0 == [$die yMin]} {
                    set area [list [expr {$x0 - $neighbour_side}] $y0 [expr {$x1 + $neighbour_side}] [expr {$y0 + $neighbour_depth}]]
                } else {
                    continue
                }
                foreach next [list [expr {$level - 1}] [expr {$level + 1}]] {
                    if {$next < 2 || $next > $top_level} continue
                    odb::dbObstruction_create $block [[ord::get_db_tech] findRoutingLayer $next] {*}$area
                    incr neighbours
                }
            }
        }
    }
    puts "global_route: $neighbours blockages beside edge pins on the layers next to theirs"
}

# global route
# The router stops on any overflow, and the stage then ends with the
# congestion report for a look at the hot spots.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$top_layer 0.3
pin_access
if {[catch {global_route -verbose -congestion_report_file $build/global_route.congestion.rpt} message]} {
    write_db $build/global_route.failed.odb
    fail "global route overflows, see $build/global_route.congestion.rpt: $message"
}

# timing with routed estimates
# The port budgets count from the mean clock arrival when the constraints are
# read, so they are read again after each estimate.
estimate_parasitics -global_routing
read_built_constraints $root/constraints/$block_name.func.sdc
report_stage global_route_before_repair

# repair at the slow and fast corners
# Design rules are repaired with a 20% slew margin: in run top-r2, 23 port
# buffers and clock pins repaired to the limit at global route came out of
# detailed routing up to 251 ps over the 320 ps limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route.repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_last_gasp

# Hold is repaired on placement parasitics, and the legalized design is
# routed again from the start. On global-route parasitics the resizer routes
# each new buffer where it is first put, and a hold buffer put on an SRAM pin,
# inside the macro's halo, stopped the router (DRT-0073). Legalizing those
# buffers under incremental routing crashed it.
estimate_parasitics -placement
read_built_constraints $root/constraints/$block_name.func.sdc
free_scan_en
repair_timing -hold -hold_margin 10 -setup_margin 20
detailed_placement
if {[catch {global_route -verbose -congestion_report_file $build/global_route.repair_timing.rpt} message]} {
    write_db $build/global_route.failed.odb
    fail "global route after repair overflows, see $build/global_route.repair_timing.rpt: $message"
}

# Legalizing the hold buffers moved cells and stretched nets, which left
# the tile 203 ps short, so design rules and setup are repaired once more on
# the new route.
estimate_parasitics -global_routing
read_built_constraints $root/constraints/$block_name.func.sdc
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route.final.rpt
if {[catch {check_placement -verbose -report_file_name $build/global_route_placement.rpt} message]} {
    fail "check_placement: $message"
}

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
check_constraints
report_stage global_route
write_db $build/global_route.odb
