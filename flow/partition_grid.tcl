# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
if {[info exists macro_strap_pitch]} {
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
}

pdngen

# M6 supply pins
# M6 carries the supply pins as bands of single-width wires on the block's
# own tracks: of every twelve tracks the eight that the top leaves to the
# block, VDD and VSS in turn, so no wire touches a reserved track. pdngen
# builds no via from an M5 strap to a 0.032 um wire (it wants the M5
# enclosure inside the crossing), so the wires, their VIA56 cuts and the
# pins are drawn here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
set track [expr {round(0.064 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
# macro straps to the halo edges
# pdngen ends a macro's own M5 straps at its first and last connected pin
# bar, short of the M6 bands just outside the memory, so they are run out to
# the edges of its halo here, before the VIA56 cuts are placed.
if {[info exists macro_strap_pitch]} {
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach strap [$swire getWires] {
                    if {[$strap isVia] || [$strap getTechLayer] ne $m5} continue
                    if {[$strap xMin] < $x0 || [$strap xMax] > $x1 || [$strap yMin] < $y0 || [$strap yMax] > $y1} continue
                    odb::dbSBox_create $swire $m5 [$strap xMin] $y0 [$strap xMax] $y1 STRIPE
                    odb::dbSBox_destroy $strap
                }
            }
        }
    }
}

# one band of twelve tracks every 5.376 um, the first from the track at 2.704 um
set band_pitch [expr {round(5.376 * $dbu)}]
set first [expr {round(2.704 * $dbu)}]

set wires {}
for {set base $first} {$base + 12 * $track < [$core yMax]} {incr base $band_pitch} {
    set index 0
    for {set y $base} {$y < $base + 12 * $track} {incr y $track} {
        set class [expr {round(fmod($y / double($dbu), $m6_track_pitch) * $dbu)}]
        if {$class ni [lmap offset $m6_track_offsets {expr {round($offset * $dbu)}}]} continue
        lappend wires [expr {$index % 2 ? "VSS" : "VDD"}] $y
        incr index
    }
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend straps $box
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
        $bterm setSpecial
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach {owner y} $wires {
        if {$owner ne $name} continue
        odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
        $pin setPlacementStatus FIRM
        foreach strap $straps {
            if {[$strap yMin] <= $y - $half_width && [$strap yMax] >= $y + $half_width} {
                odb::dbSBox_create $swire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] $y STRIPE
            }
        }
    }
}
