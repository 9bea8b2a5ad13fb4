proc snap_up {value grid} {
    return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# partition views
set tile [$db findMaster bank_tile]
set transform [$db findMaster range_xform]
set tile_width [expr {[$tile getWidth] / 1000.0}]
set tile_height [expr {[$tile getHeight] / 1000.0}]
set transform_width [expr {[$transform getWidth] / 1000.0}]
set transform_height [expr {[$transform getHeight] / 1000.0}]

# columns
# Partitions start on a multiple of 0.432 um, which is on both the M5 track
# pitch and the site width, so their pins land on the top's tracks.
set transform_x [snap_up $edge_channel 0.432]
set west_tile_x [snap_up [expr {$transform_x + $transform_width + $partition_channel}] 0.432]
set east_tile_x [snap_up [expr {$west_tile_x + $tile_width + $partition_channel}] 0.432]
set core_width [snap_up [expr {$east_tile_x + $tile_width + $edge_channel}] 0.054]

# rows
# South tiles are placed R0 with their origin on a multiple of 0.192 um, and
# north tiles MX with their top edge 0.032 um above one, so that the tracks
# each tile leaves free are the top's tracks 0, 3, 6 and so on in both.
set south_y [snap_up $edge_channel 0.192]
set spine_bottom [expr {$south_y + $tile_height}]
set north_top [expr {[snap_up [expr {$spine_bottom + $spine_height + $tile_height - 0.032}] 0.192] + 0.032}]
set north_y [format %.3f [expr {$north_top - $tile_height}]]
set core_top [snap_up [expr {$north_top + $edge_channel}] 0.27]
set die_height [format %.3f [expr {$core_top + 0.016}]]
set die_area [list 0 0 $core_width $die_height]
set core_area [list 0 0.27 $core_width $die_height]

# The transform is centred on the spine, on the same track rule as the south tiles.
set spine_middle [expr {($spine_bottom + $north_y) / 2}]
set transform_y [format %.3f [expr {round(($spine_middle - $transform_height / 2) / 0.192) * 0.192}]]

# The spine and the column of the transform hold the top's logic.
set transform_east [expr {$transform_x + $transform_width}]
set logic_bands [list [list $transform_east $spine_bottom $core_width $north_y] \
    [list 0 0 $transform_east $die_height]]
puts [format "outline %.3f x %.3f um, spine %.3f um, tiles at x %.3f and %.3f, y %.3f and %.3f" \
    $core_width $die_height [expr {$north_y - $spine_bottom}] $west_tile_x $east_tile_x $south_y $north_y]
