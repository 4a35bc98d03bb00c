# Metal-only change on the spare cells

# Load the released layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set out_dir $::env(RESULTS_DIR)
set dbu [$block getDefUnits]
source $::env(KEEP_LOGIC_TCL)
source $::env(METAL_ROUTE_TCL)
set report [open $out_dir/metal_eco.txt w]
proc note {text} {
    puts "metal_eco: $text"
    puts $::report $text
    flush $::report
}

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_start.spef
read_spef $out_dir/eco_start.spef
proc report_worst {stage} {
    note [format "%s: setup %.3f ns, hold %.3f ns" $stage \
              [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    report_checks -path_delay max -format full_clock_expanded -digits 3 > $::out_dir/metal_${stage}_setup.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 3 > $::out_dir/metal_${stage}_hold.rpt
    set pins {}
    foreach register $::env(METAL_FLOPS) {
        lappend pins [get_pins -quiet "$register\$*/RESET_B"]
    }
    report_checks -path_delay max -to $pins -format full_clock_expanded -digits 3 \
        > $::out_dir/metal_${stage}_recovery.rpt
    report_checks -path_delay min -to $pins -format full_clock_expanded -digits 3 \
        > $::out_dir/metal_${stage}_removal.rpt
}
report_worst before

# Find the two flip-flops and the nets of the change
proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        error "metal_eco: no instance $name"
    }
    return $found
}
proc pin_net {inst_name pin} {
    set net [[[inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $inst_name/$pin is not connected"
    }
    return $net
}
set flops {}
foreach register $::env(METAL_FLOPS) {
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$register\$" [$inst getName]] == 0} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "metal_eco: register $register matches [llength $found] cells"
    }
    lappend flops [lindex $found 0]
}
lassign $flops first_flop second_flop
set clear_nets [lsort -unique [list [pin_net $first_flop RESET_B] [pin_net $second_flop RESET_B]]]
set ring_reset [pin_net $first_flop RESET_B]
set main_reset [pin_net $first_flop D]
note "clears of the flip-flops on [lmap net $clear_nets {$net getName}], D on [$main_reset getName]"

# Choose the nearest complete group
# A group is complete while every spare input hangs on its own tie nets and
# no output is connected.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [centre [inst $first_flop]] x1 y1
lassign [centre [inst $second_flop]] x2 y2
set target_x [expr {($x1 + $x2) / 2}]
set target_y [expr {($y1 + $y2) / 2}]
set prefix $::env(SPARE_PREFIX)
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^(${prefix}g\\d+)_" [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set best ""
dict for {group members} $groups {
    set complete 1
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![string match "${group}_tie_*" [$net getName]]} {
                    set complete 0
                }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                      && ![string match "${prefix}*tielo*" [$inst getName]]} {
                set complete 0
            }
        }
    }
    set count [llength $members]
    set distance [expr {abs($sum_x / $count - $target_x) + abs($sum_y / $count - $target_y)}]
    if {$complete && ($best eq "" || $distance < $best_distance)} {
        set best $group
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "metal_eco: no complete spare group"
}
set gate_name ${best}_[string map {sg13g2_ ""} $::env(METAL_SPARE_CELL)]
set gate [inst $gate_name]
if {[[$gate getMaster] getName] ne $::env(METAL_SPARE_CELL)} {
    error "metal_eco: $gate_name is no $::env(METAL_SPARE_CELL)"
}
note [format "group %s, %.1f um from the flip-flops' midpoint, gate %s" $best \
          [expr {double($best_distance) / $dbu}] $gate_name]

# Find the nearest copy of each reset
# Any net of a reset's buffer tree carries the reset. The gate takes the
# copy nearest to its input among those whose wires keep to the planned
# layers, so that the new branch stays on them and the old wires stay.
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        lappend layers [[$path cget -layer] getRoutingLevel]
        while {[$paths getNextShape $shape]} {
            lappend layers [[$shape cget -layer] getRoutingLevel]
        }
    }
    return [lsort -unique -integer $layers]
}
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        while {[$paths getNextShape $shape]} {
            set next [$shape cget -point]
            set length [expr {abs([$next getX] - [$point getX]) + abs([$next getY] - [$point getY])}]
            dict incr lengths [[$shape cget -layer] getName] $length
            set point $next
        }
    }
    return $lengths
}
proc is_buffer {inst} {
    return [string match $::env(METAL_BUFFERS) [[$inst getMaster] getName]]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc buffer_tree {net} {
    set root $net
    while {[set inst [driver $root]] ne "NULL" && [is_buffer $inst]} {
        set root [[$inst findITerm A] getNet]
    }
    set tree {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend tree $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $tree
}
lassign [split $::env(METAL_LAYERS) -] low_layer high_layer
set tech [$db getTech]
set top_level [[$tech findLayer $high_layer] getRoutingLevel]
proc nearest_copy {net pin} {
    set x [[$pin getBBox] xCenter]
    set y [[$pin getBBox] yCenter]
    set best NULL
    foreach candidate [buffer_tree $net] {
        set layers [wire_layers $candidate]
        if {[llength $layers] == 0 || [lindex $layers end] > $::top_level} {
            continue
        }
        foreach iterm [$candidate getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "metal_eco: no copy of [$net getName] within $::env(METAL_LAYERS)"
    }
    note [format "copy of %s for %s: %s, %.1f um, %d nets in the tree" [$net getName] \
              [[$pin getMTerm] getName] [$best getName] \
              [expr {double($best_distance) / [[ord::get_db_block] getDefUnits]}] [llength [buffer_tree $net]]]
    return $best
}
set ring_reset [nearest_copy $ring_reset [$gate findITerm A]]
set main_reset [nearest_copy $main_reset [$gate findITerm B]]

# Note every net's pins before the change
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}

# Rewire the gate
# Its inputs leave the tie nets for the two resets, and its output takes
# the clears of both flip-flops from the ring reset net.
global_route -start_incremental
$gate setDoNotTouch 0
set tie_nets {}
foreach pin {A B} {
    set iterm [$gate findITerm $pin]
    lappend tie_nets [$iterm getNet]
    $iterm disconnect
}
[$gate findITerm A] connect $ring_reset
[$gate findITerm B] connect $main_reset
set clear [odb::dbNet_create $block $::env(METAL_NET)]
[$gate findITerm X] connect $clear
foreach name $flops {
    set iterm [[inst $name] findITerm RESET_B]
    $iterm disconnect
    $iterm connect $clear
}
$gate setDoNotTouch 1

# Route the changed nets on the planned layers
# Wires of the other nets stay. A changed net keeps what serves of its
# wires, and the router mends the rest. A net whose old wires reach above
# the planned layers only loses pins, so it is trimmed and not held to them,
# which would route it anew. The router's hook holds the layers and cures
# antennas in metal.
set changed {}
dict for {name places} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
        lappend changed $name
    }
}
note "nets_changed [lsort $changed]"
set kept_above {}
foreach name $changed {
    set layers [wire_layers [$block findNet $name]]
    if {[llength $layers] == 0 || [lindex $layers end] <= $top_level} {
        limit_net_layers $name $::env(METAL_LAYERS)
    } else {
        lappend kept_above $name
    }
}
note "nets_trimmed_above_$high_layer [lsort $kept_above]"
set lengths_before [dict create]
foreach name $changed {
    dict set lengths_before $name [wire_lengths [$block findNet $name]]
}
global_route -end_incremental
set faults [route_metal_only $::env(REPORTS_DIR)/metal_eco_route_drc.rpt]
check_antennas
note "wiring faults $faults"

# Note the wire of each changed net by layer
foreach name $changed {
    set after [wire_lengths [$block findNet $name]]
    set before [dict get $lengths_before $name]
    set line "wire $name"
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : 0}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0}]
        append line [format " %s %.2f>%.2f" $layer [expr {double($old) / $dbu}] [expr {double($new) / $dbu}]]
    }
    note $line
}

# Write the change's record
# The spare-cell check reads the used spare and its nets from it.
set record [open $::env(METAL_RECORD) w]
puts $record "\{\"release\": \"$::env(METAL_RELEASE)\", \"outline\": \"$::env(METAL_OUTLINE)\", \"group\": \"[string range $best [string length $prefix] end]\","
puts $record " \"used\": \[\{\"instance\": \"$gate_name\", \"cell\": \"$::env(METAL_SPARE_CELL)\","
puts $record "   \"pins\": \{\"A\": \"[$ring_reset getName]\", \"B\": \"[$main_reset getName]\", \"X\": \"[$clear getName]\"\}\}\],"
puts $record " \"nets_changed\": \[[join [lmap name [lsort $changed] {format {"%s"} $name}] {, }]\]\}"
close $record

# Keep every cell where it was
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        note "cell changed $name: $now"
        incr moved
    }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "metal_eco: $moved cells changed"
}

# Report the changed layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_final.spef
read_spef $out_dir/eco_final.spef
report_worst after
close $report
orfs_write_db $out_dir/6_1_fill.odb
