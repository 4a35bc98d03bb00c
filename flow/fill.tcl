# Metal fill of a routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design fill_start.odb fill_start.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set out_dir $::env(RESULTS_DIR)

# Remove earlier fill
# The fill command does not avoid fill that is already there, so a layout
# that was filled before loses all of it first.
set removed 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
}
puts "fill: removed $removed earlier fill shapes"

# Fill the die
# The area is the die, not the core, so that the edge margins are filled.
# Each layer keeps its rules' spacing to the die edge.
density_fill -rules $::env(FILL_RULES) \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Find the keep-out
# It is the Metal1 obstruction at the die's south-west corner.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1" && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq {}} {
    puts "fill: FAIL no keep-out obstruction on Metal1 at the die corner"
    exit 1
}

# Clear the keep-out below Metal5
# The fill command ignores block obstructions. Fill on Metal1 to Metal4 is
# deleted inside the keep-out grown by the fill's spacing to other metal,
# because the fuse bank is drawn there.
set margin [expr {round($::env(FILL_KEEPOUT_SPACING) * $dbu)}]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set cleared 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
        continue
    }
    set rect [$fill getRect]
    if {[$rect xMin] < $keepout_x1 + $margin && [$rect yMin] < $keepout_y1 + $margin} {
        odb::dbFill_destroy $fill
        incr cleared
    }
}
puts "fill: cleared $cleared fill shapes from the keep-out and its margin"

# Clear the die edge
# The fill command does not keep the rules' spacing to the outline, so fill
# closer to the die edge than its layer's spacing is deleted.
set edge_spacing [dict create {*}$::env(FILL_EDGE_SPACING)]
set trimmed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $edge_spacing $layer]} {
        puts "fill: FAIL no edge spacing for $layer"
        exit 1
    }
    set edge [expr {round([dict get $edge_spacing $layer] * $dbu)}]
    set rect [$fill getRect]
    if {[$rect xMin] < [$die xMin] + $edge || [$rect yMin] < [$die yMin] + $edge
        || [$rect xMax] > [$die xMax] - $edge || [$rect yMax] > [$die yMax] - $edge} {
        odb::dbFill_destroy $fill
        incr trimmed
    }
}
puts "fill: cleared $trimmed fill shapes from the die edge"

# Report the fill of each layer
# The shape list lets a second run be compared with the first.
set die_area [expr {double([$die dx]) * [$die dy]}]
set shapes {}
set count [dict create]
set area [dict create]
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    dict incr count $layer
    if {![dict exists $area $layer]} {
        dict set area $layer 0.0
    }
    dict set area $layer [expr {[dict get $area $layer] + double([$rect dx]) * [$rect dy]}]
}
set report [open $out_dir/fill.txt w]
foreach layer [lsort [dict keys $count]] {
    set line [format "fill: %-10s %8d shapes %12.0f um2 %6.2f%% of the die" $layer [dict get $count $layer] \
                  [expr {[dict get $area $layer] / $dbu / $dbu}] [expr {100.0 * [dict get $area $layer] / $die_area}]]
    puts $line
    puts $report $line
}
close $report
set listing [open $out_dir/fill_shapes.txt w]
foreach shape [lsort $shapes] {
    puts $listing $shape
}
close $listing

write_db $out_dir/6_1_fill.odb
