# Timing model of one corner

# Load one corner alone
# With several corners in one session the fast model takes the slow
# clock-to-output times, so each corner has a session of its own.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)

# Time the routed layout with this corner's parasitics
# The constraints carry no driving cell, which the model would otherwise add
# to every arc from an input.
read_sdc $::env(HANDOFF_SDC)
read_spef -corner $corner $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Report the corner's worst paths
puts [format "timing_model: %s setup slack %.3f ns, hold slack %.3f ns" $corner \
          [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Take the block's leakage at this corner
# The leakage of the whole design, SRAMs included, is the third figure of the
# design's power. The session reads no activity, so state-dependent leakage
# is weighed with the timer's default input probabilities.
set leakage [lindex [sta::design_power [sta::find_corner $corner]] 2]
if {![string is double -strict $leakage] || $leakage <= 0} {
    utl::error FLW 946 "No leakage power for the corner $corner."
}
puts [format "timing_model: %s leakage %.4g W" $corner $leakage]

# Write the model
set model $::env(HANDOFF_MODEL)
write_timing_model -corner $corner -library_name tical_$corner $model

# Name the corner's operating conditions in the model
# The model carries only the nominal process, voltage and temperature, so
# they are added as an operating condition under the corner's name.
set file [open $model]
set text [read $file]
close $file
regexp {nom_process : ([-0-9.]+);} $text -> process
regexp {nom_temperature : ([-0-9.]+);} $text -> temperature
regexp {nom_voltage : ([-0-9.]+);} $text -> voltage
set conditions [join [list \
    "  operating_conditions ($corner) \{" \
    "    process : $process;" \
    "    temperature : $temperature;" \
    "    voltage : $voltage;" \
    "  \}" \
    "  default_operating_conditions : $corner;"] "\n"]
regsub {(nom_voltage : [-0-9.]+;\n)} $text "\\1\n$conditions\n" text

# Give the model the die's area and the block's leakage
# The writer gives the area of the placed cells, which leaves out the
# keep-out, the halos and the channels that the block covers all the same.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set unit_scale {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1}
if {![regexp {leakage_power_unit : "?([0-9]+)(pW|nW|uW|mW|W)"?;} $text -> unit_count unit_name]} {
    utl::error FLW 947 "The model gives no leakage_power_unit."
}
set leakage_value [format %.1f [expr {$leakage / ($unit_count * [dict get $unit_scale $unit_name])}]]
set pattern [format {(cell \("%s"\) \{\s*area : )[0-9.]+;} [$block getName]]
set leakage_line "\n    cell_leakage_power : $leakage_value;"
if {![regsub $pattern $text "\\1$die_area;$leakage_line" text]} {
    utl::error FLW 945 "The model has no area for the cell [$block getName]."
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "timing_model: wrote $model at $voltage V and $temperature C, area $die_area um2,\
      cell_leakage_power $leakage_value ($unit_count$unit_name)"
