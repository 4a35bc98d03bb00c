# Worst paths of a routed layout

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set check $::env(REPORT_CHECK)
set libraries $::env(REPORT_LIBS)

proc fail {message} {
    puts "layout_report: FAIL $message"
    exit 1
}

# Check the inputs
foreach input [list $::env(REPORT_DB) $::env(REPORT_SDC) $::env(REPORT_SPEF) {*}$libraries] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}
if {$check ni {setup hold}} {
    fail "unknown check $check"
}

# Load one corner alone
# With two corners in one session the timing of one can take the other's
# delays, so each corner has a session of its own.
define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef -corner $corner $::env(REPORT_SPEF)

# Check that the parasitics belong to this layout
# A driver that the file misses keeps an estimate without a word, so every
# unannotated driver must have no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
        continue
    }
    incr unannotated
    if {[string first / $pin_name] < 0} {
        set terminal [$block findBTerm $pin_name]
        set own_ports 1
    } else {
        set terminal [$block findITerm $pin_name]
        set own_ports 0
    }
    if {$terminal eq "NULL"} {
        fail "the parasitics report names the unknown driver $pin_name"
    }
    if {[$terminal getNet] eq "NULL"} {
        continue
    }
    set net [$terminal getNet]
    set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]
    if {$loads || [llength [$net getBTerms]] > $own_ports} {
        lappend loaded $pin_name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}
puts "layout_report: $unannotated drivers without parasitics, none of them with a load"

# Report the worst path of each path group
# Every clock of the mode must have a path. The other groups (asynchronous,
# path delay, gated clock) can be empty. The report holds the clock paths but
# gives times to four digits only, so the path is also taken with full
# precision. The first report also holds the messages of the timing update,
# which are passed on.
proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set groups {}
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    sta::redirect_string_begin
    report_checks -path_group [list $group] -path_delay $path_delay -group_path_count 1 -format json
    set captured [sta::redirect_string_end]
    set start [string first "\{\"checks\":" $captured]
    if {$start < 0} {
        fail "no report of the group $group"
    }
    puts -nonewline [string range $captured 0 $start-1]
    set report [string trim [string range $captured $start end]]

    set ends [find_timing_paths -path_group [list $group] -path_delay $path_delay -group_path_count 1]
    if {![llength $ends]} {
        if {$group in $clocks} {
            fail "no $check path in the clock group $group"
        }
        lappend groups "[quoted $group]: \{\"report\": $report, \"exact\": null\}"
        puts "layout_report: $mode $check at $corner, $group, no path"
        continue
    }
    set end [lindex $ends 0]
    set points [lmap point [get_property $end points] {
        format {[%s, %.6f]} [quoted [get_full_name [get_property $point pin]]] [get_property $point arrival]
    }]
    set exact [format {{"startpoint": %s, "endpoint": %s, "slack": %.6f, "arrival": %.6f, "required": %.6f,\
        "points": [%s]}} [quoted [get_full_name [get_property $end startpoint]]] \
        [quoted [get_full_name [get_property $end endpoint]]] [get_property $end slack] \
        [get_property $end arrival] [get_property $end required] [join $points ", "]]
    lappend groups "[quoted $group]: \{\"report\": $report, \"exact\": $exact\}"
    puts [format "layout_report: %s %s at %s, %s, slack %.3f ns" $mode $check $corner $group \
        [get_property $end slack]]
}

# Write the record
set record [open $::env(REPORT_FILE) w]
puts $record "\{\"section\": \"timing\", \"mode\": [quoted $mode], \"corner\": [quoted $corner],"
puts $record " \"check\": [quoted $check], \"db\": [quoted $::env(REPORT_DB)],"
puts $record " \"sdc\": [quoted $::env(REPORT_SDC)], \"spef\": [quoted $::env(REPORT_SPEF)],"
puts $record " \"unannotated\": $unannotated, \"groups\": \{[join $groups ",\n"]\}\}"
close $record
puts "layout_report: wrote $::env(REPORT_FILE)"
