read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# cells and macros, no wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false

# one colour for each of the largest units
set sizes {}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[string match u_* $unit]} {
        dict incr sizes $unit
    }
}
set units [lrange [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0 15]
set groups {}
set group 0
foreach {unit count} $units {
    dict set groups $unit $group
    incr group
}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $groups $unit] && ![[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] [dict get $groups $unit]
    }
}

# The renderer drops cells below a pixel, so the picture is drawn at a fine
# resolution and scaled down afterwards.
set resolution [expr {max($width, $height) / 1600.0}]
set large [file rootname $::env(IMAGE)].large.png
# a tall block gets a wider canvas, so the label fits
set canvas [expr {max(440, round(480.0 * $width / max($width, $height)))}]
save_image -resolution $resolution -area [list 0 0 $width $height] $large
set status [catch {
    exec convert $large -resize 480x480 -background black -gravity center -extent ${canvas}x[expr {round(480.0 * $height / max($width, $height))}] \
        -gravity south -splice 0x24 \
        -font DejaVu-Sans -fill white -pointsize 12 -annotate +0+4 $::env(IMAGE_LABEL) -colors 64 $::env(IMAGE)
} message]
file delete $large
if {$status} {
    puts "FLOW FAIL: $message"
    exit 1
}
exit
