# Abstract, netlists and shift constraints

# Load the final layout at the slow corner
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_DIR)
set block [ord::get_db_block]

# Write the abstract with every layer in use closed
# The LEF then shows the pins and the obstructions that the top must route
# around.
set closed_lef $::env(HANDOFF_WORK)/tical.closed.lef
puts "abstract: writing [file tail $closed_lef]"
write_abstract_lef -bloat_occupied_layers $closed_lef

# Read the keep-out
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    utl::error FLW 940 "The die starts at ([$die xMin], [$die yMin]), not at the origin of the keep-out."
}
lassign $::env(HANDOFF_KEEPOUT) keepout_width keepout_height
if {![string is double -strict $keepout_width] || ![string is double -strict $keepout_height]
    || [llength $::env(HANDOFF_KEEPOUT)] != 2} {
    utl::error FLW 941 "The keep-out size \"$::env(HANDOFF_KEEPOUT)\" is not a width and a height in um."
}
set tech [ord::get_db_tech]
set open_below [$tech findLayer $::env(KEEPOUT_OPEN_BELOW)]
if {$open_below eq "NULL"} {
    utl::error FLW 942 "No layer $::env(KEEPOUT_OPEN_BELOW) in the technology."
}

# Cut the keep-out out of the obstructions below Metal5
# The writer closes a layer with one rectangle over the die whatever the
# database holds there, so no odb edit before writing opens part of it. The
# written LEF is edited instead. Metal5 and TopMetal1 stay closed over the
# keep-out, because the core ring, the straps and signal wires cross it there.
proc lef_number {value} {
    regsub {\.?0+$} [format %.3f $value] ""
}

proc outside_keepout {x1 y1 x2 y2 width height} {
    if {$x1 >= $width || $y1 >= $height} {
        return [list [list $x1 $y1 $x2 $y2]]
    }
    set pieces {}
    if {$x2 > $width} {
        lappend pieces [list $width $y1 $x2 $y2]
    }
    if {$y2 > $height} {
        lappend pieces [list $x1 $height [expr {min($x2, $width)}] $y2]
    }
    return $pieces
}

set file [open $closed_lef]
set lines [split [read -nonewline $file] "\n"]
close $file
set edited {}
set opened {}
set kept {}
set in_obstructions 0
set below 0
foreach line $lines {
    if {$line eq "  OBS"} {
        set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
        set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;$} $line -> layer_name]} {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            utl::error FLW 943 "The abstract obstructs $layer_name, which the technology does not hold."
        }
        set below [expr {[$layer getNumber] < [$open_below getNumber]}]
        if {$below} {
            lappend opened $layer_name
        } else {
            lappend kept $layer_name
        }
    } elseif {$in_obstructions && $below} {
        if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]} {
            utl::error FLW 944 "Cannot cut the keep-out out of the obstruction line \"$line\"."
        }
        foreach piece [outside_keepout $x1 $y1 $x2 $y2 $keepout_width $keepout_height] {
            lappend edited "${indent}RECT  [join [lmap value $piece {lef_number $value}]] ;"
        }
        continue
    }
    lappend edited $line
}
set note "# keep-out $keepout_width x $keepout_height um opened below [$open_below getName] by abstract.tcl"
set file [open $out_dir/tical.lef w]
puts $file [join [linsert $edited 1 $note] "\n"]
close $file
puts "abstract: writing tical.lef with the keep-out $keepout_width x $keepout_height um open on\
      [join $opened {, }], closed on [join $kept {, }]"

# Leave out the cells that have no signal pin
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
        incr signal_pins [expr {[$terminal getSigType] ni {POWER GROUND}}]
    }
    if {!$signal_pins} {
        lappend physical_only [$master getName]
    }
}
puts "abstract: leaving out [join $physical_only {, }]"

# Write the netlists
puts "abstract: writing tical.v and tical.pg.v"
write_verilog -remove_cells $physical_only $out_dir/tical.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out_dir/tical.pg.v

# Write the shift constraints as they apply to the routed layout
# The constraints measure their port budgets from the clock tree, so they are
# read with the tree marked as built and the slow parasitics in place.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
puts "abstract: writing tical_shift.sdc"
write_sdc -digits 4 $out_dir/tical_shift.sdc
