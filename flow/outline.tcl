# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $::env(FLOORPLAN_CORE_MARGIN) margin_x margin_y
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set keepout_x_share $::env(FLOORPLAN_KEEPOUT_WIDTH_SHARE)
set keepout_y_share $::env(FLOORPLAN_KEEPOUT_HEIGHT_SHARE)
set site_width 0.48
set row_height 3.78

# Count cell area with every flip-flop as its scan twin
# The flip-flops are swapped after the floorplan, so the outline is sized
# for the scan-inserted netlist that the utilization target refers to.
set scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "Outline: $flops flip-flops, cell area [format %.0f $cell_area] um2 with scan, macro area [format %.0f $macro_area] um2"

# Solve for the die width that gives the target utilization
# The free area is the core less the macros and less the part of the
# keep-out that lies inside the core. It grows with the width squared.
set free_target [expr {$cell_area / $utilization}]
set quadratic [expr {(1.0 - $keepout_x_share * $keepout_y_share) / $aspect}]
set linear [expr {-(2.0 * $margin_y + 2.0 * $margin_x / $aspect) + $keepout_x_share * $margin_y + $keepout_y_share * $margin_x / $aspect}]
set constant [expr {3.0 * $margin_x * $margin_y - $macro_area - $free_target}]
set width [expr {(-$linear + sqrt($linear * $linear - 4.0 * $quadratic * $constant)) / (2.0 * $quadratic)}]

# Round the core up to whole rows and sites
# The margins are whole rows and sites too, so the rows start at the core
# edge and the cell pins fall on the routing tracks.
set core_height [expr {ceil(($width / $aspect - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {ceil(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

# Size the keep-out from the full outline
# It covers a fifth of the width and a quarter of the height of this die,
# rounded out to whole sites and rows, and keeps that size when the east
# edge later moves in.
set keepout_width [expr {$margin_x + ceil(($keepout_x_share * $die_width - $margin_x) / $site_width) * $site_width}]
set keepout_height [expr {$margin_y + ceil(($keepout_y_share * $die_height - $margin_y) / $row_height) * $row_height}]
set keepout_core_area [expr {($keepout_width - $margin_x) * ($keepout_height - $margin_y)}]
set free_area [expr {$core_width * $core_height - $macro_area - $keepout_core_area}]

# Move the east edge in for the narrow outline
# The strip is the share of the free area given by FLOORPLAN_STRIP_SHARE,
# taken over the full core height.
set strip [expr {round($::env(FLOORPLAN_STRIP_SHARE) * $free_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$die_width - $strip}]
set core_width [expr {$core_width - $strip}]
set free_area [expr {$free_area - $strip * $core_height}]

# Place the capture channel above the keep-out
# The lower capture SRAM stands one halo above the keep-out, and the channel
# lies between its pin face and that of the upper one.
set capture_height [expr {[[$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist] getHeight] / double($dbu)}]
set capture_low_y [expr {$keepout_height + $::env(FLOORPLAN_MACRO_HALO)}]
set channel_low [expr {$capture_low_y + $capture_height}]
set channel_high [expr {$channel_low + $::env(FLOORPLAN_CAPTURE_CHANNEL)}]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Outline: aspect %.3f, free area %.0f um2, utilization %.1f%%, strip %.2f um" \
    [expr {$die_width / $die_height}] $free_area [expr {100.0 * $cell_area / $free_area}] $strip]

# Record the outline for the later steps and the floorplan check
set record [open $::env(FLOORPLAN_RECORD) w]
foreach {key value} [list \
    die_width $die_width die_height $die_height margin_x $margin_x margin_y $margin_y \
    keepout_width $keepout_width keepout_height $keepout_height strip $strip \
    capture_low_y $capture_low_y channel_low $channel_low channel_high $channel_high \
    cell_area $cell_area macro_area $macro_area free_area $free_area flops $flops] {
    puts $record [format "set ::floorplan(%s) %.3f" $key $value]
}
close $record
