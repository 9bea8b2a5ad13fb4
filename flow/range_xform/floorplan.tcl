# delay memories
# The 64-deep and 32-deep delays of the first two IFFT stages sit in the
# south-west corner, stacked and flush with the west and south core edges,
# pins facing east into the stages that use them. Each starts on a multiple
# of 0.048 um, which puts its pins on the M4 tracks.
set block [ord::get_db_block]
set y $macro_base
foreach master {fakeregfile_64x64 fakeregfile_32x46} {
    set found [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] $master]
    if {[llength $found] != 1} {
        fail "range_xform holds [llength $found] $master, its floorplan has one place"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY -exact
        set y [expr {ceil(($y + [[$inst getMaster] getHeight] / 1000.0) / 0.048 - 1e-6) * 0.048}]
    }
}
