# Post-route timing ECO

# Load the routed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set out_dir $::env(ECO_RESULTS_DIR)

# Time the functional mode as the sign-off does
# The flow's constraints leave scan_en free, and its paths to the scan
# enables then set the fast corner's setup, although the sign-off never
# times them (2.1 ns and more of slack in release 1.7). Held at 0, the
# stage sees the sign-off's functional paths, the scan chains' hold included.
set_case_analysis 0 [get_ports scan_en]

# Time the routed wires as the sign-off does
source [file join [file dirname [info script]] parasitics.tcl]
eco_parasitics $out_dir eco_input
eco_reference_pins $out_dir eco_input

# Bound the data nets' slew
# A weak driver on a long wire carries most of the metal fill's cost: in the
# first build of release 1.8, tical_160's two largest costs on one endpoint
# (0.42 and 0.53 ns) lay on an o21ai_1 at 1.6 ns and a buf_1 at 0.94 ns of
# slew without fill, where the library allows far more. ECO_MAX_SLEW (ns,
# about a tenth of the clock period) bounds the slew that the stage's
# electrical repair leaves and that the power recovery may make. The limit
# holds in this session only, not in the written constraints.
if {[info exists ::env(ECO_MAX_SLEW)] && $::env(ECO_MAX_SLEW) ne ""} {
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}

# Count what is left to repair
# Setup is repaired to the layout's margin above the clock, which keeps room
# for the metal fill's coupling: a wire that detailed routing made longer
# than global routing estimated is mended here, on extracted parasitics.
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
set setup_margin 0
if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
}

# Take the worst setup slack apart from the handshake crossings
# The constraints bound the two handshake synchronizers' data pins at a fixed
# delay (Register ring). Their slack against it is not clock slack: each is a
# direct flip-flop to flip-flop path that the repairs can barely change and
# the power recovery cannot give back. Judged with them, the margin could
# hold every repair round open and stop the recovery, as at a 0.8 ns bound,
# so it is judged without them. They are repaired like any other endpoint,
# and the sign-off holds them to the bound.
set handshake_pins [lmap pin [get_pins {u_regs.u_request_sync.stage$*/D u_ring_node.u_acknowledge_sync.stage$*/D}] {
    get_full_name $pin
}]
if {[llength $handshake_pins] != 2} {
    puts "eco: FAIL [llength $handshake_pins] handshake synchronizer pins found, expected 2"
    exit 1
}
# The setup slack of each handshake pin, in ns
proc handshake_slack {} {
    lmap pin $::handshake_pins {
        get_property [get_pins $pin] slack_max
    }
}

# Find the constraints that end on the handshake pins
# They are read from the constraints that the session wrote, with each
# command on one line, so that they can be set again unchanged.
proc handshake_exceptions {sdc} {
    set channel [open $sdc r]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set commands {}
    foreach line [split $text "\n"] {
        if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) } $line]} {
            continue
        }
        foreach pin $::handshake_pins {
            if {[string first "-to \[get_pins {$pin}\]" $line] >= 0} {
                lappend commands $line
                break
            }
        }
    }
    if {[llength $commands] != [llength $::handshake_pins]} {
        puts "eco: FAIL [llength $commands] bounds found on the handshake pins in $sdc, expected [llength $::handshake_pins]"
        exit 1
    }
    return $commands
}
proc margin_slack {} {
    set worst 1.0
    foreach path [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_full_name [$path pin]] ni $::handshake_pins} {
            set worst [expr {min($worst, [$path slack])}]
        }
    }
    return $worst
}

set setup_slack [margin_slack]
set hold_slack [sta::worst_slack_cmd min]
set electrical_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                            + [sta::max_fanout_violation_count]}]
puts [format "eco: before setup %.3f ns (margin %.2f ns), handshake crossings %.3f ns, hold %.3f ns, %d slew, capacitance or fanout misses" \
          [expr {$setup_slack * 1e9}] $setup_margin [expr {[sta::worst_slack_cmd max] * 1e9}] \
          [expr {$hold_slack * 1e9}] $electrical_count]

# Leave a clean design as it is
# ECO_RECOVER_POWER, a percentage, has the stage give the setup slack above
# the margin back for power even so.
set recover_power 0
if {[info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) ne ""} {
    set recover_power $::env(ECO_RECOVER_POWER)
}
if {$recover_power == 0 && $setup_slack * 1e9 >= $setup_margin && $hold_slack >= 0 && $electrical_count == 0} {
    puts "eco: nothing to repair"
    orfs_write_db $out_dir/6_1_fill.odb
    exit
}

# Note every net's pins and their places
# A net whose pins change, move or change their cell loses its wires and is
# routed again, since a resized cell's pins lie elsewhere.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Repair in rounds
# The first round may recover power, and a later one repairs setup again
# where the routes of the changed nets took the layout below its margin.
for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} {
        set_case_analysis 0 [get_ports scan_en]
        set setup_slack [expr {[margin_slack] * 1e9}]
        set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
        if {$setup_slack >= $setup_margin - 0.005 && $hold_slack >= 0} {
            break
        }
        puts [format "eco: round %d, setup %.3f ns below the margin or hold %.3f ns" $round $setup_slack $hold_slack]
        set recover_power 0
    }

    # Open the rows and the global routes for changes
    remove_fillers
    global_route -start_incremental
    set pins_before [net_pins]

    # Repair slew, capacitance and fanout
    repair_design

    # Recover power on the paths above the margin
    # Cells are sized down and setup-repair buffers taken out, never a hold
    # buffer, a clock network cell, a register or a port buffer (design
    # review TF-3). The recovery stops ECO_RECOVERY_ALLOWANCE above the
    # margin, for the spare cells and the fill. Hold is repaired afterwards at
    # both corners, and its buffers count in the power.
    if {$recover_power > 0} {
        set kept {}
        foreach pin [get_pins -hierarchical * -filter "direction == output"] {
            if {[llength [get_property $pin clocks]]} {
                dict set kept [get_full_name [$pin instance]] 1
            }
        }
        foreach cell [get_cells -quiet {hold* input_* output*}] {
            dict set kept [get_full_name $cell] 1
        }

        # Keep the registers out of the recovery
        # The recovery saves area, not power, and it sized flip-flops up to
        # size their logic down: in tical_narrow it took the flip-flops of
        # drive 2 from 87 to 259. A register's clock pin switches at every
        # edge, so each such flip-flop costs power in every cycle, and with
        # the registers kept the recovery's cells drew less power, not more
        # (run power-1.11).
        set registers [all_registers -cells]
        foreach cell $registers {
            dict set kept [get_full_name $cell] 1
        }
        set count_before [llength [get_cells *]]

        # The router takes the whole recovery back when one endpoint ends
        # under its aim, even by a picosecond, which left tical, tical_160
        # and tical_narrow_160 of run signoff-1.8 with no recovery at all: a
        # recovery that left the worst slack where it was is tried again
        # 0.01 ns higher, up to five times. A layout whose worst slack is not
        # above the aim has no slack to give back (run power-1.8).
        set target [expr {$setup_margin + $::env(ECO_RECOVERY_ALLOWANCE)}]
        set slack_before [expr {[margin_slack] * 1e9}]

        # Leave the handshake crossings out of the recovery
        # The router also took back every recovery of tical_narrow while a
        # crossing was the worst endpoint (+0.513 ns, run
        # signoff-1.10-final): aimed below it, the recovery ended under the
        # crossing's slack; aimed above it, the crossing missed the aim, and
        # the recovery sized nothing. With the two endpoints out of its view
        # the recovery sized 1,375 cells of that layout and ended at the aim
        # (run power-1.11). The recovery cannot shorten these direct paths
        # either way, and the exception holds in this session only: it is
        # taken off before the setup and hold repair below, and the sign-off
        # holds the crossings to their bound.
        set handshake_bounds [handshake_exceptions $out_dir/eco_input_ports.sdc]
        set handshake_slacks [handshake_slack]
        set_false_path -to [get_pins $::handshake_pins]

        # Size the registers of a larger drive down
        # The repairs before this stage sized some flip-flops up for their
        # paths. Each goes back to drive 1 where every pin of it keeps the
        # recovery's aim, and stays as it is where one does not or where its
        # slack cannot be read.
        set sized 0
        set larger 0
        if {$slack_before >= $target + 0.01} {
            foreach cell $registers {
                set master [get_property $cell ref_name]
                if {![regexp {^(.*_)([0-9]+)$} $master -> family drive] || $drive == 1
                    || [llength [get_lib_cells -quiet */${family}1]] == 0} {
                    continue
                }
                incr larger
                replace_cell $cell ${family}1
                set worst ""
                foreach pin [get_pins -of_objects $cell] {
                    set slack [get_property $pin slack_max]
                    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                        set worst $slack
                    }
                }
                if {$worst eq "" || $worst < $target} {
                    replace_cell $cell $master
                } else {
                    incr sized
                }
            }
            puts [format "eco: %d of %d registers of a larger drive sized to drive 1, worst setup %.3f ns" \
                      $sized $larger [expr {[margin_slack] * 1e9}]]
            set slack_before [expr {[margin_slack] * 1e9}]
        }
        set kept_cells [get_cells [dict keys $kept]]
        set_dont_touch $kept_cells
        if {$slack_before < $target + 0.01} {
            puts [format "eco: no power recovery, worst setup %.3f ns is not above the aim of %.2f ns" \
                      $slack_before $target]
        }
        for {set try 1} {$try <= 5 && $slack_before >= $target + 0.01} {incr try} {
            repair_timing -recover_power $recover_power -setup_margin $target
            set slack_after [expr {[margin_slack] * 1e9}]
            puts [format "eco: power recovery aimed at %.2f ns, worst setup %.3f ns before and %.3f ns after" \
                      $target $slack_before $slack_after]
            if {$slack_after < $slack_before - 0.001} {
                break
            }
            set target [expr {$target + 0.01}]
        }
        # Put the crossings' own bounds back
        # Taking the exception off also takes off the bounds that end on the
        # same pins, so they are set again as the session's constraints gave
        # them. The recovery changes no cell on these direct paths, so a
        # crossing whose slack moved by more than 0.05 ns lost its bound.
        unset_path_exceptions -to [get_pins $::handshake_pins]
        foreach command $handshake_bounds {
            eval $command
        }
        foreach pin $::handshake_pins before $handshake_slacks after [handshake_slack] {
            if {![string is double -strict $after] || abs($after - $before) > 0.05} {
                puts "eco: FAIL the bound of $pin is not back (slack $before before the recovery, $after after)"
                exit 1
            }
        }
        unset_dont_touch $kept_cells
        puts [format "eco: power recovery kept %d hold, clock network, register and port cells, %d instances before and %d after" \
                  [dict size $kept] $count_before [llength [get_cells *]]]

        # Mend the slew that a downsized driver left above the bound
        repair_design
    }

    # Repair setup and hold
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin

    # Repair hold on the scan paths too
    # With scan_en free, as the flow's constraints leave it, the shift paths
    # into the scan inputs are timed as well, so that no change above takes
    # hold from the shift mode.
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk [expr {[get_property [get_clocks clk] period] / 2}] [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement

    # Remove the wires of changed nets
    set changed 0
    set block [ord::get_db_block]
    dict for {name places} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $places} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "eco: $changed nets to route again"

    # Route the changed nets
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    check_antennas

    # Fill the rows again and connect the new cells to the supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect

    # Report the repaired design
    set_case_analysis 0 [get_ports scan_en]
    eco_parasitics $out_dir eco_output
    puts [format "eco: after setup %.3f ns apart from the handshake crossings, %.3f ns with them, hold %.3f ns, %d slew misses" \
              [expr {[margin_slack] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}] \
              [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count]]
}
orfs_write_db $out_dir/6_1_fill.odb
