# Rows, keep-out and blockages

source $::env(FLOORPLAN_RECORD)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set keepout_x [expr {round($::floorplan(keepout_width) * $dbu)}]
set keepout_y [expr {round($::floorplan(keepout_height) * $dbu)}]

# Remove the rows under the SRAMs
cut_rows

# Remove the rows in the keep-out
# A row that starts inside the keep-out is replaced by the part east of it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y || [$box xMin] >= $keepout_x} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {($keepout_x - [$box xMin] + $site_width - 1) / $site_width}]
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
# The fuse bank below takes no cell and no wire under Metal5.
odb::dbBlockage_create $block 0 0 $keepout_x $keepout_y
foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer 0 0 $keepout_x $keepout_y
}
puts "Keep-out: 0 0 $::floorplan(keepout_width) $::floorplan(keepout_height) um, rows cut, Metal1 to Metal4 blocked"
