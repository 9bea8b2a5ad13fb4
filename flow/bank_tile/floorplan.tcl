# sram columns
# Columns 0 and 1 face each other across the west channel, columns 2 and 3
# across the centre channel, under the ports, and column 4 faces the east
# channel at the core edge. Columns 1 and 2 stand back to back, and columns
# 3 and 4 back to back with the width's remainder between them.
set column_width 16.72
set row_height 42.288
set back_gap [expr {$outline_width - 5 * $column_width - 3 * $sram_channel}]
set columns {}
set x 0.0
foreach {orient gap} [list MY $sram_channel R0 0 MY $sram_channel R0 $back_gap MY $sram_channel] {
    lappend columns [list $x $orient]
    set x [expr {$x + $column_width + $gap}]
}
if {abs($x - $outline_width) > 0.001} {
    fail "bank_tile columns and channels take [format %.3f $x] um of the $outline_width um outline"
}

# The map SRAMs take the row next to the port band, across the centre
# channel under the ports. The corner turn holds both rows of the west pair, and the
# clutter background the rest.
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
