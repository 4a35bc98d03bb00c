# Clock tree and placement check

set layout $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
set failures 0

proc require {path} {
    if {![file isfile $path]} {
        puts "check_clocks: missing input $path"
        exit 2
    }
    return $path
}

proc fail {message} {
    global failures
    puts "check_clocks: FAIL $message"
    incr failures
}

# Read the layout and the libraries of the corner
if {![dict exists $corner_names $corner]} {
    puts "check_clocks: unknown corner $corner"
    exit 2
}
set suffix [dict get $corner_names $corner]
set stdcell_suffix [expr {$corner eq "fast" ? "fast_1p32V_m40C" : $suffix}]
read_liberty [require $platform/lib/sg13g2_stdcell_${stdcell_suffix}.lib]
foreach macro $sram_macros {
    read_liberty [require $sram_dir/lib/${macro}_${suffix}.lib]
}
if {[string match *.odb $layout]} {
    read_db [require $layout]
} else {
    read_lef [require $platform/lef/sg13g2_tech.lef]
    read_lef [require $platform/lef/sg13g2_stdcell.lef]
    foreach macro $sram_macros {
        read_lef [require $sram_dir/lef/$macro.lef]
    }
    read_def [require $layout]
}
puts "check_clocks: $layout at the $corner corner"

# Read the functional constraints with the tree in place
set ::clock_tree_built 1
read_sdc [require $::env(CHECK_SDC)]
source $platform/setRC.tcl
set spef [file rootname $layout].spef
if {[file isfile $spef]} {
    read_spef $spef
    puts "check_clocks: parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "check_clocks: parasitics estimated from placement"
}

# Follow a clock pin back to its port
# Returns the port and the buffers and inverters passed on the way. Clock
# gates are passed without counting.
set block [ord::get_db_block]
proc clock_source {iterm} {
    set net [$iterm getNet]
    set buffers 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $buffers]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return [list "" $buffers]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            incr buffers
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "[$inst getName] ($master)" $buffers]
        }
    }
    return [list "" $buffers]
}

# Check the tree and measure arrivals at every sink of each clock
foreach clock {clk ring_clk} {
    set register_arrivals {}
    set sram_arrivals {}
    set sinks {}
    set levels {}
    set direct 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [clock_source $iterm] source buffers
        if {$source ne $clock} {
            fail "$name reaches $source, not the $clock port"
            continue
        }
        lappend levels $buffers
        if {$buffers == 0} {
            incr direct
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend sinks [format "%s %.4f %d %s" $clock $arrival $buffers $name]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sram_arrivals [list $arrival $name]
        } else {
            lappend register_arrivals [list $arrival $name]
        }
    }
    if {![llength $register_arrivals]} {
        fail "$clock has no register sinks"
        continue
    }
    set level_range "[tcl::mathfunc::min {*}$levels] to [tcl::mathfunc::max {*}$levels]"
    puts "check_clocks: $clock has [llength $levels] sinks behind $level_range buffers"
    if {$direct} {
        fail "$clock drives $direct sinks with no buffer between port and pin, so it has no tree"
    }

    # Report the insertion delay and its spread at the register clock pins
    set sorted [lsort -real -index 0 $register_arrivals]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / [llength $sorted]}]
    puts [format "check_clocks: %s registers %d, insertion delay %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $clock [llength $sorted] $earliest $latest $mean [expr {$latest - $earliest}]]
    puts "check_clocks: $clock earliest $earliest_pin, latest $latest_pin"

    # Report the SRAM clock pins against the register mean
    foreach entry [lsort -real -index 0 $sram_arrivals] {
        lassign $entry arrival name
        puts [format "check_clocks: %s SRAM %s at %.3f ns, %.3f ns ahead of the register mean" \
            $clock $name $arrival [expr {$mean - $arrival}]]
    }

    # Write every sink's arrival and buffer count
    if {[info exists ::env(CHECK_REPORT)]} {
        set report [open $::env(CHECK_REPORT) [expr {$clock eq "clk" ? "w" : "a"}]]
        puts $report [join $sinks \n]
        close $report
    }
}

# Report the tool's skew, which adds uncertainty and reconvergence credit
report_clock_skew -setup
report_clock_skew -hold

# Measure utilization and placement density
# Utilization counts the logic cells over the core less the SRAMs and the
# keep-out, and density the same cells over the rows left free of placement
# blockages. Fill, decap and antenna cells are left out of both.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set keepout_area 0.0
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
        set width [expr {min([$box xMax], [$core xMax]) - [$core xMin]}]
        set height [expr {min([$box yMax], [$core yMax]) - [$core yMin]}]
        set keepout_area [expr {double(max($width, 0)) * max($height, 0)}]
    }
}
if {$keepout_area == 0.0} {
    fail "no placement blockage at the south-west corner, so the keep-out is missing"
}
set free_area [expr {$core_area - $macro_area - $keepout_area}]

# Add up each row's length outside the blockages
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach blockage $blockages {
        lassign $blockage x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
            lappend spans [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]
        }
    }
    set covered 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        set start [expr {max($start, $reach)}]
        if {$end > $start} {
            incr covered [expr {$end - $start}]
            set reach $end
        }
    }
    set row_area [expr {$row_area + double([$box dx] - $covered) * [$box dy]}]
}
set square [expr {double($dbu) * $dbu}]
puts [format "check_clocks: %d logic cells, %.0f um2; free area %.0f um2; utilization %.1f%%" \
    $cells [expr {$cell_area / $square}] [expr {$free_area / $square}] [expr {100.0 * $cell_area / $free_area}]]
puts [format "check_clocks: rows outside blockages %.0f um2; placement density %.1f%%" \
    [expr {$row_area / $square}] [expr {100.0 * $cell_area / $row_area}]]

puts "check_clocks: $failures failed"
exit [expr {$failures ? 1 : 0}]
