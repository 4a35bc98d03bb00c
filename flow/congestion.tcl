# Global-route congestion by layer

set libraries $::env(CONGESTION_LIBS)

proc fail {message} {
    puts "congestion: FAIL $message"
    exit 1
}

# Check the inputs
foreach input [list $::env(CONGESTION_DB) $::env(CONGESTION_SDC) {*}$libraries] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# Load the clock-tree layout as the router's stage found it
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CONGESTION_DB)
read_sdc $::env(CONGESTION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]

# Refuse a layout that holds a global route
# The router keeps such a route and its gcell grid, so the grid would not
# show the routes below.
if {[$block getGCellGrid] ne "NULL"} {
    fail "[file tail $::env(CONGESTION_DB)] holds a global route already, give the clock-tree stage"
}

# Set the routing layers and their adjustments as the flow does
# The layer range is the one that the floorplan stored in the layout.
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source [file dirname [info script]]/routing_layers.tcl
puts "congestion: routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) of [file tail $::env(CONGESTION_DB)]"

# Measure the blocked tracks
# The gcell grid counts blocked tracks (obstructions, SRAMs, layer
# adjustments) as used. A route of one net whose pins share a gcell leaves
# the blocked tracks alone on the grid, and the demand of the full route is
# its usage less these. A first route of any net lays out the grid.
set two_pin_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 2} {
        lappend two_pin_nets $net
    }
}
if {![llength $two_pin_nets]} {
    fail "no two-pin net to measure the blocked tracks with"
}
set_nets_to_route [list [[lindex $two_pin_nets 0] getName]]
global_route -allow_congestion
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "the router left no gcell grid"
}

# Route one net that stays inside its gcell
set local_net ""
foreach net $two_pin_nets {
    set gcells {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach x [list [$box xMin] [$box xMax]] {
            foreach y [list [$box yMin] [$box yMax]] {
                lappend gcells [$grid getXIdx $x],[$grid getYIdx $y]
            }
        }
    }
    if {[llength [lsort -unique $gcells]] == 1} {
        set local_net $net
        break
    }
}
if {$local_net eq ""} {
    fail "no two-pin net inside one gcell"
}
set_nets_to_route [list [$local_net getName]]
global_route -allow_congestion
set grid [$block getGCellGrid]

# Keep the blocked tracks of each layer
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $min_level && $level <= $max_level} {
        lappend layers $layer
    }
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer $layers {
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set blocked([$layer getName],$x,$y) [expr {int([$grid getUsage $layer $x $y])}]
        }
    }
}
puts "congestion: blocked tracks measured with [$local_net getName]"

# Route every net as the router's stage does
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
    }
}
set_nets_to_route $names
global_route -congestion_iterations 30 -allow_congestion -verbose
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
    fail "the gcell grid changed between the two routes"
}

# Find the fullest gcell of each layer
# A gcell's capacity is its free tracks. Demand on a gcell with no free track
# counts as the fullest of all. The gcell with the most tracks over is kept
# too, since the fullest is often one with a single free track.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc gcell {x y demand free} {
    set box [list [lindex $::grid_x $x] [lindex $::grid_y $y] [lindex $::grid_x $x+1] [lindex $::grid_y $y+1]]
    return [format {{"demand": %d, "free": %d, "box": [%s]}} $demand $free \
        [join [lmap coordinate $box {format %.2f [expr {$coordinate / $::dbu}]}] ", "]]
}

set entries {}
foreach layer $layers {
    set name [$layer getName]
    set free_total 0
    set demand_total 0
    set over 0
    set fullest_key -1
    set ties 0
    set most_over 0
    set most_over_gcell null
    set over_gcells {}
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set free [expr {int([$grid getCapacity $layer $x $y]) - $blocked($name,$x,$y)}]
            set demand [expr {int([$grid getUsage $layer $x $y]) - $blocked($name,$x,$y)}]
            incr free_total $free
            incr demand_total $demand
            if {$demand > $free} {
                incr over
                lappend over_gcells [gcell $x $y $demand $free]
            }
            if {$demand - $free > $most_over} {
                set most_over [expr {$demand - $free}]
                set most_over_gcell [gcell $x $y $demand $free]
            }
            if {$free > 0} {
                set key [expr {double($demand) / $free}]
            } else {
                set key [expr {$demand > 0 ? 1e9 + $demand : 0.0}]
            }
            if {$key > $fullest_key} {
                set fullest_key $key
                set fullest [list $x $y $demand $free]
                set ties 1
            } elseif {$key == $fullest_key} {
                incr ties
            }
        }
    }
    if {$demand_total <= 0} {
        fail "no demand on $name, the full route left the grid as it was"
    }
    lappend entries [format {{"layer": "%s", "direction": "%s", "free": %d, "demand": %d, "over": %d,\
        "fullest": %s, "fullest_ties": %d, "most_over": %s, "over_gcells": [%s]}} $name [$layer getDirection] \
        $free_total $demand_total $over [gcell {*}$fullest] $ties $most_over_gcell [join $over_gcells ", "]]
    puts [format "congestion: %-8s demand %6d of %6d free tracks, fullest gcell %d of %d, %d gcells over" \
        $name $demand_total $free_total [lindex $fullest 2] [lindex $fullest 3] $over]
}

# Write the record
set gcell_size [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
set record [open $::env(REPORT_FILE) w]
puts $record "\{\"section\": \"congestion\", \"db\": \"$::env(CONGESTION_DB)\", \"sdc\": \"$::env(CONGESTION_SDC)\","
puts $record " \"gcell\": $gcell_size, \"columns\": $columns, \"rows\": $rows,"
puts $record " \"layers\": \[\n  [join $entries ",\n  "]\n\]\}"
close $record
puts "congestion: wrote $::env(REPORT_FILE)"
