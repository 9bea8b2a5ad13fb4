set block [ord::get_db_block]

# bank tiles
# Tile k takes range bins r mod 4 = k: tiles 0 and 1 form the south row, 2
# and 3 the north row, mirrored so that every tile's ports face the spine.
set tiles [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "bank_tile" ? [$inst getName] : [continue]}
}]]
if {[llength $tiles] != 4} {
    fail "goldfinch holds [llength $tiles] bank tiles, its floorplan has four places"
}
set places [list [list $west_tile_x $south_y R0] [list $east_tile_x $south_y R0] \
    [list $west_tile_x $north_y MX] [list $east_tile_x $north_y MX]]
foreach name $tiles place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# transform
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "range_xform"} {
        place_macro -macro_name [$inst getName] -location [list $transform_x $transform_y] -orientation R0 -exact
    }
}

# report fifo
# It sits at the spine's east end, pins facing west, clear of the east tiles'
# port third.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_64x64"} continue
    set x [expr {floor(($core_width - $edge_channel - [$master getWidth] / 1000.0) / 0.054) * 0.054}]
    set y [expr {round(($spine_bottom + ($north_y - $spine_bottom - [$master getHeight] / 1000.0) / 2) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation R0 -exact
}
