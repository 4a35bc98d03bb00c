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

# Choose the nets to keep the fill back from
# The nets come from the timing without fill, so that a second run on a
# filled layout chooses the same nets. A given list replaces the timing, so
# that a metal-only change can keep the released nets and add the ones it
# rewires on the layers it changes.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        dict set routing_layers [$layer getName] [$layer getRoutingLevel]
    }
}
set critical [dict create]
if {[env_var_exists_and_non_empty FILL_NET_LIST]} {
    set channel [open $::env(FILL_NET_LIST) r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 2} {
            puts "fill: FAIL $::env(FILL_NET_LIST):$number gives no layer: $line"
            exit 1
        }
        set name [lindex $words 0]
        if {[$block findNet $name] eq "NULL"} {
            puts "fill: FAIL $::env(FILL_NET_LIST):$number names no net of the layout: $name"
            exit 1
        }
        foreach layer [lrange $words 1 end] {
            if {![dict exists $routing_layers $layer]} {
                puts "fill: FAIL $::env(FILL_NET_LIST):$number names no routing layer: $layer"
                exit 1
            }
        }
        dict set critical $name [lsort -unique [lrange $words 1 end]]
    }
    close $channel
    set heading "# nets given by $::env(FILL_NET_LIST)"
    puts "fill: [dict size $critical] nets given by $::env(FILL_NET_LIST)"
} else {
    # Time the functional mode as the sign-off does
    # The flow's constraints leave scan_en free so that the shift paths are
    # repaired, and the sign-off holds it at 0 in this mode.
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    source [file join [file dirname [info script]] parasitics.tcl]
    eco_parasitics $out_dir fill_timing
    eco_reference_pins $out_dir fill_timing
    foreach corner [dict keys $::parasitics_scales] {
        file delete $out_dir/fill_timing_$corner.spef
    }
    file delete $out_dir/fill_timing.spef
    set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
    set limit [expr {$worst + $::env(FILL_KEEPBACK_WINDOW)}]

    # Take each net whose driver lies on a path inside the window
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend pins [get_ports [$bterm getName]]
            }
        }
        set slack {}
        foreach pin $pins {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && ($slack eq {} || $value < $slack)} {
                set slack $value
            }
        }
        if {$slack ne {} && $slack < $limit} {
            dict set critical [$net getName] {}
        }
    }

    # Keep back on every layer of the net's wires
    foreach name [dict keys $critical] {
        set layers {}
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin [[$block findNet $name] getWire]
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
        dict set critical $name [lsort [dict keys $layers]]
    }
    set heading [format "# nets on paths of setup slack below %.3f ns without fill (worst %.3f ns + %.2f ns)" \
                     $limit $worst $::env(FILL_KEEPBACK_WINDOW)]
    puts [format "fill: worst setup slack %.3f ns without fill, window below %.3f ns, %d nets kept back" \
              $worst $limit [dict size $critical]]
}
set listing [open $out_dir/fill_nets.txt w]
puts $listing $heading
foreach name [lsort [dict keys $critical]] {
    puts $listing "$name [dict get $critical $name]"
}
close $listing

# Block the fill around the chosen wires
# The fill command keeps each layer's spacing to other metal, so ground
# wiring drawn around each chosen wire, grown by the keep-back less that
# spacing, holds the fill back. A net's wire keeps back the fill of its own
# layer and of the layers above and below. The wiring goes again before the
# layout is written.
set same_layer [dict create {*}$::env(FILL_KEEPBACK_SAME_LAYER)]
set next_layer [dict create {*}$::env(FILL_KEEPBACK_NEXT_LAYER)]
set wire_spacing [dict create {*}$::env(FILL_WIRE_SPACING)]
set levels [dict create]
dict for {layer level} $routing_layers {
    dict set levels $level $layer
}
proc keepback_margin {distances layer} {
    global dbu wire_spacing
    if {![dict exists $distances $layer] || ![dict exists $wire_spacing $layer]} {
        puts "fill: FAIL no keep-back distance or fill spacing for $layer"
        exit 1
    }
    set distance [dict get $distances $layer]
    if {$distance <= 0} {
        return -1
    }
    return [expr {max(0, round(($distance - [dict get $wire_spacing $layer]) * $dbu))}]
}
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
    puts "fill: FAIL the layout has no net VSS"
    exit 1
}
set blockage [odb::dbSWire_create $ground ROUTED]
set boxes [dict create]
dict for {name layers} $critical {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [[$block findNet $name] getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
            continue
        }
        set level [dict get $routing_layers $layer]
        foreach {fill_level distances} [list $level $same_layer [expr {$level - 1}] $next_layer \
                                             [expr {$level + 1}] $next_layer] {
            if {![dict exists $levels $fill_level] || ![dict exists $wire_spacing [dict get $levels $fill_level]]} {
                continue
            }
            set fill_layer [dict get $levels $fill_level]
            set margin [keepback_margin $distances $fill_layer]
            if {$margin < 0} {
                continue
            }
            odb::dbSBox_create $blockage [$tech findLayer $fill_layer] \
                [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE
            dict incr boxes $fill_layer
        }
    }
}
puts "fill: keep-back boxes [lsort -stride 2 -index 0 [dict get $boxes]]"

# Fill the die
# The area is the die, not the core, so that the edge margins are filled.
# Each layer keeps its rules' spacing to the die edge.
density_fill -rules $::env(FILL_RULES) \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Remove the keep-back wiring
odb::dbSWire_destroy $blockage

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
