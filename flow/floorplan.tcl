source [file join [file dirname [info script]] common.tcl]

# netlist and constraints
read_verilog $build/synth.v
link_design $block_name
read_constraints $root/constraints/$block_name.func.sdc
check_constraints
report_stage synth

# synthesis buffers
# ABC strings high fanout nets through chains of small buffers; they are
# taken out here and the nets are buffered again after placement.
remove_buffers

# outline
# A partition's outline is fixed in its setup at RTL freeze. The core starts
# one row up and the die ends 0.016 um above the last row, so the outer rails
# and their vias stay inside. The utilization that the netlist would give is
# printed for the record: cells with scan flops in place of plain ones, over
# the rows beside the macros. A level with partitions sets its outline around
# their views instead.
set db [ord::get_db]
if {[file exists $flow_dir/$block_name/outline.tcl]} {
    source $flow_dir/$block_name/outline.tcl
} else {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
            set area [expr {[$scan getWidth] * [$scan getHeight] / 1e6}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
    set core_width [format %.3f $outline_width]
    set die_height [format %.3f $outline_height]
    set core_height [expr {$die_height - 0.27 - 0.016}]
    if {abs($core_height / 0.27 - round($core_height / 0.27)) > 1e-6} {
        fail "the $die_height um outline does not end 0.016 um above a whole row"
    }
    set die_area [list 0 0 $core_width $die_height]
    set core_area [list 0 0.27 $core_width $die_height]
    puts [format "outline %.3f x %.3f um, %.0f um2 of cells and %.0f um2 of macros, %.1f%% of the rows beside the macros" \
        $core_width $die_height $cell_area $macro_area \
        [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
}

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# reserved M6 tracks
if {[info exists m6_track_offsets]} {
    set m6 [$tech findLayer M6]
    odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
    foreach offset $m6_track_offsets {
        make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $offset -y_pitch $m6_track_pitch
    }
}

# macros
source $flow_dir/$block_name/floorplan.tcl

# The logic bands, where wide gaps between macros hold logic rather than
# being plain channels, are kept in the database for the floorplan check.
odb::dbStringProperty_create $block logic_bands $logic_bands

# macro legality
# Macros must sit fixed inside the core, on the manufacturing grid, in an
# allowed orientation and clear of each other.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not placed and fixed"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        fail "macro $name is placed [$inst getOrient], allowed are $macro_orientations"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    # Macro pins on M4 must sit on the M4 tracks (every 0.048 um from
    # 0.012 um), and a partition's M5 pins on the M5 tracks: off the grid by a
    # third of a pitch, an SRAM's pins could not be reached by the router.
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        switch [$layer getName] {
            M4 { set offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - 12}] }
            M5 { set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - 12}] }
            default { continue }
        }
        if {$offset % 48} {
            fail "macro $name pin [[$iterm getMTerm] getName] on [$layer getName] is [expr {($offset % 48) / 1000.0}] um off its track"
        }
    }
    lappend placed $inst
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# rules give the span on each edge as fractions of its length
# and each port follows the first rule that matches it
set ruled [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach rule $pin_rules {
        if {[string match [lindex $rule 0] [$bterm getName]]} {
            dict lappend ruled $rule [$bterm getName]
            break
        }
    }
}
dict for {rule names} $ruled {
    lassign $rule pattern edge from to
    set length [expr {$edge in {top bottom} ? $core_width : $die_height}]
    set_io_pin_constraint -pin_names $names \
        -region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}
# M5 strap pairs reach the top and bottom edges, so M5 pins there keep
# clear of them to avoid shorts to the supply. The top's AHB pins had none
# and shorted to VSS at the north edge in run top-r2.
# In run tile-r9, pins 0.1 um clear of a strap pair still broke the M5
# spacing along their wires, so they keep 0.2 um clear.
set excludes {}
if {[info exists strap_pitch]} {
    for {set x $strap_offset} {$x < $core_width} {set x [expr {$x + $strap_pitch}]} {
        foreach edge {top bottom} {
            lappend excludes -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0.0, $x - 0.2)}] [expr {$x + 0.512}]]
        }
    }
}
if {![info exists pin_min_distance]} {
    set pin_min_distance 2
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_min_distance -min_distance_in_tracks {*}$excludes

# pin keep-outs
# Cells stay pin_keepout clear of a partition's pin edges, along each edge's
# pin span and 1 um beyond it. With port buffers in the first two global-route
# cells of the transform's west edge, and the layers beside the pins blocked,
# those cells overflowed by one track in runs xform-r5 and xform-r6. The
# keep-out is drawn row by row around the taps and end caps, which a
# blockage over them would take off their rows.
if {[info exists pin_keepout]} {
    set dbu [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set spans [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box xMin] == [$die xMin]} { dict lappend spans left [$box yMin] [$box yMax] }
            if {[$box xMax] == [$die xMax]} { dict lappend spans right [$box yMin] [$box yMax] }
            if {[$box yMin] == [$die yMin]} { dict lappend spans bottom [$box xMin] [$box xMax] }
            if {[$box yMax] == [$die yMax]} { dict lappend spans top [$box xMin] [$box xMax] }
        }
    }
    set depth [expr {round($pin_keepout * $dbu)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            lappend fixed [$inst getBBox]
        }
    }
    set pieces 0
    dict for {edge values} $spans {
        set low [expr {[tcl::mathfunc::min {*}$values] - $dbu}]
        set high [expr {[tcl::mathfunc::max {*}$values] + $dbu}]
        switch $edge {
            left { set area [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high] }
            right { set area [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high] }
            bottom { set area [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]] }
            top { set area [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]] }
        }
        lassign $area ax0 ay0 ax1 ay1
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set y0 [expr {max($ay0, [$row_box yMin])}]
            set y1 [expr {min($ay1, [$row_box yMax])}]
            if {$y1 <= $y0} continue
            set x0 [expr {max($ax0, [$row_box xMin])}]
            set x1 [expr {min($ax1, [$row_box xMax])}]
            set gaps [list [list $x0 $x1]]
            foreach box $fixed {
                if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                set split {}
                foreach gap $gaps {
                    lassign $gap g0 g1
                    if {[$box xMax] <= $g0 || [$box xMin] >= $g1} {
                        lappend split $gap
                        continue
                    }
                    if {[$box xMin] > $g0} { lappend split [list $g0 [$box xMin]] }
                    if {[$box xMax] < $g1} { lappend split [list [$box xMax] $g1] }
                }
                set gaps $split
            }
            foreach gap $gaps {
                lassign $gap g0 g1
                if {$g1 > $g0} {
                    odb::dbBlockage_create $block $g0 $y0 $g1 $y1
                    incr pieces
                }
            }
        }
        puts [format "pin keep-out on the %s edge from %.3f to %.3f um" $edge [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
    puts "pin keep-outs: $pieces row pieces"
}

# scan flops
# The netlist holds DFFHQN flops. Each becomes the SDFH of the same drive
# with SE on scan_en; SI stays open until the chains are stitched after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    $inst rename ${name}.plain
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
}

report_stage floorplan
write_db $build/floorplan.odb
