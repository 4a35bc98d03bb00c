# Leaf balance of one gated clock branch

# Time the tree as built
set ::clock_tree_built 1
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
unset_clock_latency [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Find the leaf inverters below the gate
# A leaf drives register clock pins. The walk follows the tree's inverters
# from the gate's output down. The flow sources this script inside a
# procedure, so the list is global.
set gate_pin [get_pins $::env(CLOCK_BALANCE_GATE)/GCLK]
set nets [get_nets -of_objects $gate_pin]
set ::leaves {}
while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![string match "sg13g2_inv_*" [get_property $cell ref_name]]} {
                continue
            }
            set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            set sinks [get_pins -of_objects $output -filter "direction == input && name == CLK"]
            if {[llength $sinks] > 0} {
                lappend ::leaves $cell
            } else {
                lappend next $output
            }
        }
    }
    set nets $next
}
if {[llength $::leaves] == 0} {
    puts "clock_balance: FAIL no leaf below $::env(CLOCK_BALANCE_GATE)"
    exit 1
}

proc leaf_arrival {leaf} {
    set output [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
    set total 0.0
    set count 0
    foreach sink [get_pins -of_objects $output -filter "direction == input && name == CLK"] {
        set total [expr {$total + [get_property $sink arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc branch_spread {} {
    set arrivals {}
    foreach leaf $::leaves {
        lappend arrivals [leaf_arrival $leaf]
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
}

proc report_spread {stage} {
    lassign [branch_spread] low high median
    puts [format "clock_balance: %s %d leaves, arrival %.3f to %.3f ns, median %.3f ns" \
              $stage [llength $::leaves] $low $high $median]
}

# Resize the leaves that set the spread
# The leaf farthest from the median takes the inverter that narrows the
# branch's spread most. A leaf that no size improves is left as it is, and
# the search ends when no leaf is left to try.
set sizes {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
report_spread before
set settled {}
set resized 0
while {1} {
    lassign [branch_spread] low high median
    set worst {}
    set worst_error -1.0
    foreach leaf $::leaves {
        set name [get_full_name $leaf]
        set error [expr {abs([leaf_arrival $leaf] - $median)}]
        if {[lsearch -exact $settled $name] < 0 && $error > $worst_error} {
            set worst $leaf
            set worst_error $error
        }
    }
    if {$worst eq {}} {
        break
    }
    set name [get_full_name $worst]
    set best_size [get_property $worst ref_name]
    set best_spread [expr {$high - $low}]
    set start_size $best_size
    foreach size $sizes {
        replace_cell $name $size
        lassign [branch_spread] new_low new_high
        if {$new_high - $new_low < $best_spread - 0.001} {
            set best_size $size
            set best_spread [expr {$new_high - $new_low}]
        }
    }
    replace_cell $name $best_size
    if {$best_size eq $start_size} {
        lappend settled $name
    } else {
        incr resized
    }
}
report_spread "after $resized resizes"
detailed_placement

# Repair against the balanced tree
source $::env(PROJECT_ROOT)/flow/cts_post.tcl
