# SRAM placement

source $::env(FLOORPLAN_RECORD)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set halo $::env(FLOORPLAN_MACRO_HALO)
set face_halo $::env(FLOORPLAN_PIN_FACE_HALO)

# Find the SRAMs by their kit macro
# Instances of one macro are told apart by name order, so u_stage_ram0 and
# u_stage_ram1 hold stage memory 0, u_stage_ram2 and u_stage_ram3 memory 1.
proc srams_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        utl::error FLW 901 "No instance of $master_name in the netlist."
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set capture [srams_of $block RM_IHPSG13_1P_64x64_c2_bm_bist]
set window [srams_of $block RM_IHPSG13_1P_256x16_c2_bm_bist]
set stage [srams_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
set accumulator [srams_of $block RM_IHPSG13_1P_256x48_c2_bm_bist]

# Read the macro sizes
set stage_master [[lindex $stage 0] getMaster]
set stage_width [expr {[$stage_master getWidth] / double($dbu)}]
set stage_height [expr {[$stage_master getHeight] / double($dbu)}]
set window_width [expr {[[[lindex $window 0] getMaster] getWidth] / double($dbu)}]
set accumulator_width [expr {[[[lindex $accumulator 0] getMaster] getWidth] / double($dbu)}]

# Derive the positions
# Every signal pin of these macros lies on the south edge in R0. MX turns
# that edge to the north. The capture SRAMs sit west above the keep-out and
# face each other across the capture channel, whose mouth opens on the west
# edge. The stage banks, the window SRAM and the accumulator are measured
# from the east edge, so they move west with it in the narrow outline.
set capture_x [expr {$core_west + $halo}]
set capture_low_y $::floorplan(capture_low_y)
set capture_high_y $::floorplan(channel_high)
set stage_east_x [expr {$core_east - $halo - $stage_width}]
set stage_west_x [expr {$stage_east_x - $halo - $stage_width}]
set stage_high_y [expr {$core_north - $::env(FLOORPLAN_TOP_BAND) - $stage_height}]
set stage_low_y [expr {$stage_high_y - $::env(FLOORPLAN_DATAPATH_CHANNEL) - $stage_height}]
set window_x [expr {$stage_west_x - $::env(FLOORPLAN_WINDOW_GAP) - $window_width}]
set accumulator_x [expr {$core_east - $halo - $accumulator_width}]
set accumulator_y [expr {$core_south + $halo}]

set placements [list \
    [lindex $capture 0] $capture_x $capture_low_y MX \
    [lindex $capture 1] $capture_x $capture_high_y R0 \
    [lindex $window 0] $window_x $stage_low_y MX \
    [lindex $stage 0] $stage_west_x $stage_low_y MX \
    [lindex $stage 1] $stage_east_x $stage_low_y MX \
    [lindex $stage 2] $stage_west_x $stage_high_y R0 \
    [lindex $stage 3] $stage_east_x $stage_high_y R0 \
    [lindex $accumulator 0] $accumulator_x $accumulator_y MX]

# Place and fix the SRAMs on the manufacturing grid
foreach {inst x y orientation} $placements {
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "Macro %-22s %-32s at %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Block cells around each SRAM
# The halo is narrower on the pin face, so the registers that serve the
# pins can stand close to them.
set boxes {}
foreach {inst x y orientation} $placements {
    set box [$inst getBBox]
    set south_halo [expr {$orientation eq "R0" ? $face_halo : $halo}]
    set north_halo [expr {$orientation eq "MX" ? $face_halo : $halo}]
    set x_low [expr {max([$core xMin], [$box xMin] - round($halo * $dbu))}]
    set y_low [expr {max([$core yMin], [$box yMin] - round($south_halo * $dbu))}]
    set x_high [expr {min([$core xMax], [$box xMax] + round($halo * $dbu))}]
    set y_high [expr {min([$core yMax], [$box yMax] + round($north_halo * $dbu))}]
    odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x_low $y_low $x_high $y_high]
}

# Check that no halo reaches another SRAM or the keep-out
set keepout_x [expr {round($::floorplan(keepout_width) * $dbu)}]
set keepout_y [expr {round($::floorplan(keepout_height) * $dbu)}]
foreach first $boxes {
    lassign $first name x1 y1 x2 y2 hx1 hy1 hx2 hy2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
        utl::error FLW 902 "$name does not fit inside the core."
    }
    if {$hx1 < $keepout_x && $hy1 < $keepout_y} {
        utl::error FLW 903 "$name or its halo reaches into the keep-out."
    }
    foreach second $boxes {
        lassign $second other ox1 oy1 ox2 oy2
        if {$other ne $name && $hx1 < $ox2 && $ox1 < $hx2 && $hy1 < $oy2 && $oy1 < $hy2} {
            utl::error FLW 904 "The halo of $name overlaps $other."
        }
    }
}
