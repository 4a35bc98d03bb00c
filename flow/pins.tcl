# Pin placement by edge

source $::env(FLOORPLAN_RECORD)
set die_width $::floorplan(die_width)
set die_height $::floorplan(die_height)

# Place a row of pins evenly along one edge
# Positions run west to east or south to north and are snapped to the
# routing tracks of the pin layer. North and south pins use the vertical
# layer, east and west pins the horizontal one.
proc place_pin_row {names edge first last} {
    set count [llength $names]
    if {$edge in {north south}} {
        set layer Metal2
        set pitch 0.48
    } else {
        set layer Metal3
        set pitch 0.42
    }
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    if {$count > 1 && $step < $pitch} {
        utl::error FLW 911 "[llength $names] pins do not fit on the $edge edge between $first and $last um."
    }
    set index 0
    foreach name $names {
        set along [expr {round(($first + $index * $step) / $pitch) * $pitch}]
        switch $edge {
            north {set location [list $along $::floorplan(die_height)]}
            south {set location [list $along 0]}
            east {set location [list $::floorplan(die_width) $along]}
            west {set location [list 0 $along]}
        }
        set size [expr {$edge in {north south} ? {0.20 0.80} : {0.80 0.20}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Sample bus at the capture channel mouth
# The pins fill the middle of the channel, just above the keep-out.
set channel_margin 5.0
set sample_pins [concat [lrange [bus smp_data 96] 0 47] smp_valid [lrange [bus smp_data 96] 48 95]]
place_pin_row $sample_pins west \
    [expr {$::floorplan(channel_low) + $channel_margin}] \
    [expr {$::floorplan(channel_high) - $channel_margin}]

# Coefficient port beside the solver
# The east pins keep their order when the edge moves in.
set coefficient_pins [concat coef_ready coef_valid [bus coef_data 64]]
set coefficient_center [expr {$::env(FLOORPLAN_COEF_PIN_CENTER) * $die_height}]
set coefficient_span [expr {2.0 * ([llength $coefficient_pins] - 1)}]
place_pin_row $coefficient_pins east \
    [expr {$coefficient_center - $coefficient_span / 2}] \
    [expr {$coefficient_center + $coefficient_span / 2}]

# Register ring east of the keep-out
set ring_pins [concat ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
set ring_first [expr {$::floorplan(keepout_width) + $::env(FLOORPLAN_RING_PIN_OFFSET)}]
place_pin_row $ring_pins south $ring_first [expr {$ring_first + 8.0 * ([llength $ring_pins] - 1)}]

# Clocks, resets and scan on the north edge
# Each chain has its input and output side by side.
set north_pins {ring_clk ring_rst_n scan_in[7] scan_out[7] scan_mode scan_en rst_n clk}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $north_pins north \
    [expr {$::env(FLOORPLAN_NORTH_PIN_FIRST) * $die_width}] \
    [expr {$::env(FLOORPLAN_NORTH_PIN_LAST) * $die_width}]
