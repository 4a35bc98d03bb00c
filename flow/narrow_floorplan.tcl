# Narrow outline from the wide layout

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(NARROW_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Read the pins, SRAMs and blockages of the wide final layout
# Only the sections that the outline change keeps are read.
set wide_pins [dict create]
set wide_macros [dict create]
set wide_blockages {}
set section ""
set pin ""
set layer ""
set wide_die {}
set file [open $::env(WIDE_FINAL_DEF)]
while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
        set wide_die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> wide_units]} {
        if {$wide_units != $dbu} {
            utl::error FLW 920 "The wide layout has $wide_units units a micron, the start database $dbu."
        }
    } elseif {[regexp {^(COMPONENTS|PINS|BLOCKAGES) } $line -> section]} {
    } elseif {[regexp {^END (COMPONENTS|PINS|BLOCKAGES)} $line]} {
        set section ""
    } elseif {$section eq "COMPONENTS" && [regexp {^\s+- (\S+) (RM_IHPSG13_\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master status x y orientation]} {
        dict set wide_macros $name [list $master $x $y $orientation]
    } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
        set special [string match "*+ SPECIAL*" $line]
        if {$special} {
            set pin ""
        }
    } elseif {$section eq "PINS" && $pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$section eq "PINS" && $pin ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} {
        if {$orientation ne "N"} {
            utl::error FLW 921 "Pin $pin of the wide layout has orientation $orientation."
        }
        lassign $shape layer x1 y1 x2 y2
        dict set wide_pins $pin [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
        set pin ""
    } elseif {$section eq "BLOCKAGES" && [regexp {^\s+- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
        lappend wide_blockages [list $x1 $y1 $x2 $y2]
    }
}
close $file
puts "Narrow: wide layout with [dict size $wide_pins] signal pins, [dict size $wide_macros] SRAMs,\
    [llength $wide_blockages] placement blockages"
if {![llength $wide_die] || ![dict size $wide_pins] || [dict size $wide_macros] != 8 || ![llength $wide_blockages]} {
    utl::error FLW 922 "The wide layout $::env(WIDE_FINAL_DEF) lacks its die, pins, SRAMs or blockages."
}

# Check the narrow die against the wide one
lassign $wide_die wide_x1 wide_y1 wide_x2 wide_y2
lassign $::env(FLOORPLAN_DIE_SIZE) die_width die_height
lassign $::env(FLOORPLAN_CORE_MARGIN) margin_x margin_y
set strip [expr {round($::env(FLOORPLAN_STRIP) * $dbu)}]
set wide_east $wide_x2
if {$wide_x2 - $strip != round($die_width * $dbu) || $wide_y2 != round($die_height * $dbu) || $wide_x1 || $wide_y1} {
    utl::error FLW 923 "The wide die less the strip is not the narrow die $die_width x $die_height um."
}

# Release the standard cells for placement
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match "sg13g2_sdf*" [$master getName]]} {
        incr flops
    }
    $inst setPlacementStatus NONE
}

# Clear the wide floorplan
# The SRAMs, halos and keep-out are placed again after the rows are made,
# as in the wide floorplan, so that only the keep-out step cuts the rows.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Set the narrow die, core and rows
# The west and south edges and the core margins stay where they were.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the signal pins
# East pins move west by the strip and keep their heights. The others keep
# the wide layout's coordinates and layers exactly.
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $wide_pins $name]} {
        utl::error FLW 924 "Pin $name is not in the wide layout."
    }
    lassign [dict get $wide_pins $name] layer_name x1 y1 x2 y2 status
    if {$x2 == $wide_east} {
        set x1 [expr {$x1 - $strip}]
        set x2 [expr {$x2 - $strip}]
        incr moved_pins
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
}
puts "Narrow: [dict size $wide_pins] pins placed, $moved_pins of them moved with the east edge"

# Place the SRAMs
# The capture SRAMs stay above the keep-out. Every other SRAM is measured
# from the east edge in the wide floorplan and moves west with it, so the
# channels keep their heights.
set moved_boxes {}
set capture_boxes {}
dict for {name placement} $wide_macros {
    lassign $placement master x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        utl::error FLW 925 "SRAM $name ($master) of the wide layout is not in the start database."
    }
    set wide_box [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + [[$inst getMaster] getHeight]}]]
    if {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        lappend capture_boxes [list $y [lindex $wide_box 3]]
    } else {
        lappend moved_boxes $wide_box
        set x [expr {$x - $strip}]
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orientation]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts [format "Narrow: SRAM %-22s at %9.3f %9.3f %s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
}

# Take the halos and the keep-out from the wide layout
# A halo moves with its SRAM. The keep-out is the blockage at the die
# corner, and the keep-out step below draws it again at that size. The
# clearance strip beside it is drawn by that step from the floorplan
# settings, so the wide layout's strip is left out here rather than drawn
# twice; any other blockage on the keep-out's east edge stops the step.
set keepout {}
set clearance_strips 0
foreach box $wide_blockages {
    lassign $box x1 y1 x2 y2
    if {$x1 == 0 && $y1 == 0} {
        set keepout $box
    }
}
if {![llength $keepout]} {
    utl::error FLW 926 "The wide layout has no keep-out blockage at the die corner."
}
lassign $::env(FLOORPLAN_KEEPOUT_CLEARANCE) clearance_east clearance_north
set strip_box [list [lindex $keepout 2] 0 [expr {[lindex $keepout 2] + round($clearance_east * $dbu)}] \
    [expr {[lindex $keepout 3] + round($clearance_north * $dbu)}]]
foreach box $wide_blockages {
    lassign $box x1 y1 x2 y2
    if {$x1 == 0 && $y1 == 0} {
        continue
    }
    if {$box eq $strip_box} {
        incr clearance_strips
        continue
    }
    if {$x1 == [lindex $keepout 2] && $y1 < [lindex $keepout 3]} {
        utl::error FLW 927 "The wide layout has a blockage $box on the keep-out's east edge that is not the clearance\
            strip $strip_box of the settings."
    }
    set moved 0
    foreach sram $moved_boxes {
        lassign $sram sx1 sy1 sx2 sy2
        if {$x1 < $sx2 && $sx1 < $x2 && $y1 < $sy2 && $sy1 < $y2} {
            set moved 1
        }
    }
    if {$moved} {
        set x1 [expr {$x1 - $strip}]
        set x2 [expr {$x2 - $strip}]
    }
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
if {$clearance_strips != 1} {
    utl::error FLW 928 "The wide layout has $clearance_strips clearance strips $strip_box, not one."
}

# Record the narrow outline
# The keep-out and the capture channel keep the wide layout's figures.
# Utilization counts the synthesized cells with scan, as the wide outline
# does, so both outlines are measured alike.
set start_area $cell_area
source $::env(WIDE_RECORD)
set cell_area $::floorplan(cell_area)
set flops $::floorplan(flops)
array unset ::floorplan
set keepout_width [expr {[lindex $keepout 2] / double($dbu)}]
set keepout_height [expr {[lindex $keepout 3] / double($dbu)}]
set capture_boxes [lsort -integer -index 0 $capture_boxes]
set keepout_core_area [expr {($keepout_width - $margin_x) * ($keepout_height - $margin_y)}]
set free_area [expr {($die_width - 2.0 * $margin_x) * ($die_height - 2.0 * $margin_y) - $macro_area - $keepout_core_area}]
set record [open $::env(FLOORPLAN_RECORD) w]
foreach {key value} [list \
    die_width $die_width die_height $die_height margin_x $margin_x margin_y $margin_y \
    keepout_width $keepout_width keepout_height $keepout_height strip [expr {$strip / double($dbu)}] \
    capture_low_y [expr {[lindex $capture_boxes 0 0] / double($dbu)}] \
    channel_low [expr {[lindex $capture_boxes 0 1] / double($dbu)}] \
    channel_high [expr {[lindex $capture_boxes 1 0] / double($dbu)}] \
    cell_area $cell_area macro_area $macro_area free_area $free_area flops $flops] {
    puts $record [format "set ::floorplan(%s) %.3f" $key $value]
}
close $record
puts [format "Narrow: die %.2f x %.2f um, free area %.0f um2, utilization %.1f%% (%.1f%% with the start database's cells), keep-out %.2f x %.2f um" \
    $die_width $die_height $free_area [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * $start_area / $free_area}] \
    $keepout_width $keepout_height]

# Cut the rows and draw the keep-out as in the wide floorplan
source $::env(TAPCELL_TCL)

# Build the grid again on the narrow core
# The wide grid's wires and supply pins are removed first, since the grid
# generator only removes wiring of the grids that it has defined.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source $::env(PDN_TCL)
pdngen

# Keep the frozen logic through every later repair
# The router's hook stores the setting in the database, so placement, the
# tree, routing and the ECO stage only size and buffer.
source $::env(KEEP_LOGIC_TCL)

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
