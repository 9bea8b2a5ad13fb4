# sram places
set column_width 16.72
set row_height 42.288
set x 0.0
set columns {}
foreach {orient gap} [list MY $sram_channel R0 0 MY $sram_channel R0 0 MY 0] {
    lappend columns [list $x $orient]
    set x [expr {$x + $column_width + $gap}]
}

# map srams take the row next to the port band, in the middle pair of columns
set places {}
foreach {row column} {1 2 1 3 1 0 1 1 0 0 0 1 1 4 0 2 0 3 0 4} {
    lassign [lindex $columns $column] x orient
    lappend places [list $x [expr {$sram_base + $row * $row_height}] $orient]
}

# srams by unit
set ranked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    set rank [expr {[string match *u_map* $name] ? 0 : [string match *u_corner_turn* $name] ? 1 : 2}]
    lappend ranked [list $rank $name]
}
if {[llength $ranked] != [llength $places]} {
    fail "bank_tile holds [llength $ranked] fakeram_256x64, its floorplan has [llength $places] places"
}

foreach entry [lsort -index 0 -integer [lsort -index 1 $ranked]] place $places {
    lassign $place x y orient
    place_macro -macro_name [lindex $entry 1] -location [list $x $y] -orientation $orient -exact
}
