# Functional ECO of a released layout

# Load the released layout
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
set report [open $out_dir/functional_eco.txt w]
proc note {text} {
    puts "functional_eco: $text"
    puts $::report $text
    flush $::report
}
proc report_worst {stage} {
    note [format "%s: setup %.3f ns, hold %.3f ns" $stage \
              [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    report_checks -path_delay max -format full_clock_expanded -digits 3 > $::out_dir/eco_${stage}_setup.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 3 > $::out_dir/eco_${stage}_hold.rpt
}
report_worst before

# Note every start cell, and every net's pins and their places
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
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins]
global_route -start_incremental

# Find the layout's net for a reference of the patch
# An input port's own net feeds only its port buffer, so logic taps the
# buffer's output.
proc patch_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
        }
        pin {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "functional_eco: no instance $name in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match *buf* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                set net [[$buffer findITerm X] getNet]
            }
        }
        default {
            error "functional_eco: unknown reference $kind"
        }
    }
    if {$net eq "NULL"} {
        error "functional_eco: reference $kind $args has no net"
    }
    return $net
}

# Add the cells and nets of the changed registers' cones
source $::env(ECO_PATCH)
set new_cells {}
foreach net_name $::eco_nets {
    odb::dbNet_create $block $net_name
}
foreach entry $::eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco: no cell $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach entry $::eco_connections {
    lassign $entry name pin kind
    set net [patch_net $kind {*}[lrange $entry 3 end]]
    [[$block findInst $name] findITerm $pin] connect $net
}

# Move each changed register input onto its new cone
set old_nets {}
foreach entry $::eco_endpoints {
    lassign $entry name pin kind
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $kind {*}[lrange $entry 3 end]]
}
global_connect

# Remove the gates that no longer drive anything
# A net counts as unread when only antenna diodes hang on it. Registers,
# macros and the clock tree are never removed.
proc unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
set removed {}
set work $old_nets
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || ![unread $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isInputSignal]} {
            lappend removed [list [$inst getName] [$master getName]]
            odb::dbInst_destroy $inst
        } elseif {[$iterm isOutputSignal]} {
            if {[$master isBlock] || [$master isSequential] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set outputs_unread 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net
                    && ![unread [$output getNet]]} {
                    set outputs_unread 0
                }
            }
            if {$outputs_unread} {
                lappend drivers $inst
            }
        }
    }
    foreach inst $drivers {
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend work [[$input getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
note "cells_patched [llength $new_cells]"
note "cells_removed [llength $removed]"
foreach entry [lsort $removed] {
    puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}

# Place the new cells beside the pins they connect to
# Each new cell starts at the mean place of the placed cells on its nets,
# taken twice so that cells inside the cone follow their neighbours.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start_cells [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [centre $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "functional_eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# Legalize only the new cells
proc lock_start_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name]} {
            if {$status eq "LOCKED"} {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                }
            } else {
                $inst setPlacementStatus [dict get $::start_cells $name]
            }
        }
    }
}
lock_start_cells LOCKED
detailed_placement
check_placement
report_worst patched

# Repair the new logic alone
# Start cells keep their size and place, and only the nets of the new cells
# can take buffers, so repair leaves every released path as it was. Without
# this, hold repair buffered released paths that its own timing read below
# the margin although the sign-off had them met.
set patch_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set patch_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
lock_start_cells PLACED

# Remove the wires of changed nets
set rerouted 0
dict for {name places} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets_rerouted $rerouted"

# Route the changed nets and repair antennas
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/functional_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    detailed_route {*}$route_args
}
check_antennas

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count what the ECO changed
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        incr added
    }
}
note "cells_added $added"

# Report the patched design
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_final.spef
read_spef $out_dir/eco_final.spef
report_worst after
close $report
orfs_write_db $out_dir/6_1_fill.odb
