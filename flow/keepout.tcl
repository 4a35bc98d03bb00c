# Rows, keep-out, clearance and blockages

source $::env(FLOORPLAN_RECORD)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set keepout_x [expr {round($::floorplan(keepout_width) * $dbu)}]
set keepout_y [expr {round($::floorplan(keepout_height) * $dbu)}]

# Clearance beside the keep-out
# The rows keep the east and north clearance of the floorplan settings from
# the keep-out edge, and Metal1 to Metal4 the routing clearance. The
# floorplan guide, section Keep-out clearance, derives both from the kit's
# spacing rules and the cells' overhangs past their boundaries.
lassign $::env(FLOORPLAN_KEEPOUT_CLEARANCE) clearance_east clearance_north
set clearance_x [expr {$keepout_x + round($clearance_east * $dbu)}]
set clearance_y [expr {$keepout_y + round($clearance_north * $dbu)}]
set routing_clearance [expr {round($::env(FLOORPLAN_KEEPOUT_ROUTING_CLEARANCE) * $dbu)}]

# Remove the rows under the SRAMs
cut_rows

# Remove the rows in the keep-out and its clearance
# A row that starts inside them is replaced by the part east of the
# clearance, so its cells and its Metal1 rails start there.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $clearance_y || [$box xMin] >= $clearance_x} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {($clearance_x - [$box xMin] + $site_width - 1) / $site_width}]
    set sites [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [expr {[$box xMin] + $first * $site_width}] $origin_y \
            $orientation HORIZONTAL $sites $site_width
    }
}

# Block cells and low routing in the keep-out
# The fuse bank below takes no cell and no wire under Metal5. The keep-out
# is the one rectangle at the die origin on the placement layer and on
# Metal1 to Metal4.
set routing_layers {Metal1 Metal2 Metal3 Metal4}
odb::dbBlockage_create $block 0 0 $keepout_x $keepout_y
foreach layer_name $routing_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer 0 0 $keepout_x $keepout_y
}

# Block cells in the clearance
# One strip east of the keep-out, up to the north clearance, which also
# covers the keep-out's north-east corner. It does not start at the die
# origin, so the keep-out stays the only blockage there.
odb::dbBlockage_create $block $keepout_x 0 $clearance_x $clearance_y

# Block Metal1 to Metal4 beside the keep-out
# Strips along the east and north edges, narrower than the clearance by the
# router's own spacing to them.
foreach layer_name $routing_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $keepout_x 0 [expr {$keepout_x + $routing_clearance}] \
        [expr {$keepout_y + $routing_clearance}]
    odb::dbObstruction_create $block $layer 0 $keepout_y $keepout_x [expr {$keepout_y + $routing_clearance}]
}
puts [format "Keep-out: 0 0 %s %s um, rows cut, Metal1 to Metal4 blocked; clearance %.2f um east and %.2f um north\
    for cells and rows, %.2f um for Metal1 to Metal4" $::floorplan(keepout_width) $::floorplan(keepout_height) \
    $clearance_east $clearance_north $::env(FLOORPLAN_KEEPOUT_ROUTING_CLEARANCE)]
