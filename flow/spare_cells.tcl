# Spare cells in a routed layout

# Load the routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(RESULTS_DIR)
source $::env(KEEP_LOGIC_TCL)

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_start.spef
read_spef $out_dir/eco_start.spef
set report [open $out_dir/spare_cells.txt w]
proc note {text} {
    puts "spare_cells: $text"
    puts $::report $text
    flush $::report
}
proc report_worst {stage} {
    note [format "%s: setup %.3f ns, hold %.3f ns" $stage \
              [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    report_checks -path_delay max -format full_clock_expanded -digits 3 > $::out_dir/spare_${stage}_setup.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 3 > $::out_dir/spare_${stage}_hold.rpt
}
report_worst before

# Note every start cell and filler, and every net's pins and their places
# A net whose pins change or move loses its wires and is routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}
set start_fillers [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} {
        dict set start_fillers [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
    }
}
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins]
global_route -start_incremental

# Add the groups at their grid points
# Every input hangs on a tie cell of its own group, and every output stays
# unconnected.
source $::env(SPARE_PLAN)
proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "spare_cells: no cell $name"
    }
    return $found
}
proc spare_name {group cell_name} {
    return ${group}_[string map {sg13g2_ ""} $cell_name]
}
set widest 0
foreach cell_name $::spare_cells {
    set widest [expr {max($widest, [[master $cell_name] getWidth])}]
}

# Legalize the spares alone
# Every start cell is locked, so the spares take the free sites nearest
# their grid points. The widest spares are placed first, or the others fill
# the gaps near the grid point and push them far away.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
foreach pass {widest rest} {
    foreach group $::spare_groups {
        lassign $group group_name x y
        set names {}
        foreach cell_name $::spare_cells {
            if {($pass eq "widest") == ([[master $cell_name] getWidth] == $widest)} {
                lappend names [list [spare_name $group_name $cell_name] $cell_name]
            }
        }
        if {$pass eq "rest"} {
            for {set index 0} {$index < [llength $::spare_ties]} {incr index} {
                lappend names [list [spare_name $group_name $::spare_tie]_$index $::spare_tie]
            }
        }
        # Lay the cells out in five rows around the point
        # The placer then moves each to the nearest free sites, and the
        # group's centre stays near its grid point.
        set rows [dict create]
        set index 0
        foreach entry $names {
            dict lappend rows [lindex {0 -1 1 -2 2} [expr {$index % 5}]] $entry
            incr index
        }
        dict for {row entries} $rows {
            set width 0
            foreach entry $entries {
                incr width [[master [lindex $entry 1]] getWidth]
            }
            set left [expr {$x - $width / 2}]
            set bottom [expr {$y + $row * $row_height - $row_height / 2}]
            foreach entry $entries {
                lassign $entry name cell_name
                set inst [odb::dbInst_create $block [master $cell_name] $name]
                $inst setLocation $left $bottom
                $inst setPlacementStatus PLACED
                lappend spares $inst
                incr left [[master $cell_name] getWidth]
            }
        }
    }
    detailed_placement
    foreach inst $spares {
        $inst setPlacementStatus LOCKED
    }
}
check_placement
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
}

# Tie every input to a tie cell of its group
# Outputs stay unconnected.
foreach group $::spare_groups {
    set group_name [lindex $group 0]
    set index 0
    foreach loads $::spare_ties {
        set net [odb::dbNet_create $block ${group_name}_tie_$index]
        set tie [$block findInst [spare_name $group_name $::spare_tie]_$index]
        foreach mterm [[$tie getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                [$tie findITerm [$mterm getName]] connect $net
            }
        }
        foreach load $loads {
            lassign [split $load /] cell_name pin
            [[$block findInst [spare_name $group_name $cell_name]] findITerm $pin] connect $net
        }
        incr index
    }
}
global_connect
note "groups [llength $::spare_groups]"
note "cells_added [llength $spares]"

# Keep the spares from later repair
foreach inst $spares {
    $inst setDoNotTouch 1
}

# Remove the wires of changed nets
set rerouted 0
set changed_start_nets 0
dict for {name places} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} {
        continue
    }
    if {[dict exists $pins_before $name]} {
        incr changed_start_nets
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
if {$changed_start_nets > 0} {
    error "spare_cells: $changed_start_nets nets of the routed layout changed their pins"
}
note "nets_new $rerouted"

# Route the new nets and repair antennas
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/spare_cells_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    detailed_route {*}$route_args
}
check_antennas

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# List the fillers that gave way and the spares
set gave_way 0
dict for {name place} $start_fillers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || "[[$inst getMaster] getName] [$inst getLocation]" ne $place} {
        puts $report "gave_way $name [lindex $place 0]"
        incr gave_way
    }
}
note "fillers_gave_way $gave_way"
set dbu [$block getDefUnits]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    lassign [$inst getLocation] x y
    puts $report [format "spare %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

# Report the layout with its spares
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_final.spef
read_spef $out_dir/eco_final.spef
report_worst after
close $report
orfs_write_db $out_dir/6_1_fill.odb
