read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the ECO's cells, highlighted, in a window around them
set new_cells [select -type Inst -name eco_clear* -highlight 0]
set x_low {}
foreach inst [$block getInsts] {
    if {![string match eco_clear* [$inst getName]]} continue
    set box [$inst getBBox]
    if {$x_low eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    }
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
}
if {$x_low eq {}} {
    puts "FLOW FAIL: no ECO cell in $::env(DATABASE)"
    exit 1
}
set margin [expr {10.0 * $dbu}]
set area [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]] {
    expr {double($value) / $dbu}
}]
puts "eco image: $new_cells cells highlighted in $area um"

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set large [file rootname $::env(IMAGE)].large.png
save_image -resolution 0.05 -area $area $large
set status [catch {
    exec convert $large -resize 480x480 -background black -gravity center -extent 480x480 -gravity south -splice 0x24 \
        -font DejaVu-Sans -fill white -pointsize 13 -annotate +0+4 $::env(IMAGE_LABEL) -colors 64 $::env(IMAGE)
} message]
file delete $large
if {$status} {
    puts "FLOW FAIL: $message"
    exit 1
}
exit
