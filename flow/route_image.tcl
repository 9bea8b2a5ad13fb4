read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# macros, cells and signal wires
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set resolution [expr {max($width, $height) / 1600.0}]
set large [file rootname $::env(IMAGE)].large.png
save_image -resolution $resolution -area [list 0 0 $width $height] $large
set status [catch {
    exec convert $large -resize 480x480 -background black -gravity south -splice 0x24 \
        -font DejaVu-Sans -fill white -pointsize 13 -annotate +0+4 $::env(IMAGE_LABEL) -colors 64 $::env(IMAGE)
} message]
file delete $large
if {$status} {
    puts "FLOW FAIL: $message"
    exit 1
}
exit
