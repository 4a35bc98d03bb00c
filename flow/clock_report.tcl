# Clock arrivals and handshake crossings of a final layout

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

# Check the inputs
set libraries $::env(CLOCK_LIBS)
foreach input [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_SPEF) {*}$libraries] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# Load one corner with the tree built
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach library $libraries {
    read_liberty -corner $corner $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef -corner $corner $::env(CLOCK_SPEF)

set report [open $::env(CLOCK_REPORT) w]
proc figure {name value} {
    puts "clock_report: $name $value"
    puts $::report "$name $value"
}

# Take the register arrivals that the port budgets count from
# Each is midway between the early and the late arrival, as the constraints'
# mean_clock_arrival takes it. The SRAM clock pins, which the tree clocks
# early on purpose, are left out here and measured on their own below.
foreach clock {clk ring_clk} {
    set arrivals {}
    dict for {pin arrival} [dict get [::clock_arrival::sinks $clock] $corner] {
        if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        fail "no register of $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set means($clock) $mean
    figure ${clock}_registers [llength $arrivals]
    figure ${clock}_mean [format %.3f $mean]
    figure ${clock}_earliest [format %.3f [tcl::mathfunc::min {*}$arrivals]]
    figure ${clock}_latest [format %.3f [tcl::mathfunc::max {*}$arrivals]]
}

# Measure each SRAM clock pin's lead on the register mean
set rise [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 0]]
set leads {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"] {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] != 2} {
        fail "no clk arrival at [get_full_name $pin]"
    }
    lappend leads [expr {$means(clk) - (($early + $late) / 2 - $rise)}]
}
if {[llength $leads] != 8} {
    fail "[llength $leads] SRAM clock pins found, expected 8"
}
figure sram_lead_least [format %.3f [tcl::mathfunc::min {*}$leads]]
figure sram_lead_most [format %.3f [tcl::mathfunc::max {*}$leads]]

# Take each handshake crossing as its bound less its slack
# The bound covers register delay, wire and setup, so this is the delay that
# the round trip of an access carries.
set crossings [list \
    request [list -from [get_clocks ring_clk] -to [get_pins {u_regs.u_request_sync.stage$*/D}]] \
    acknowledge [list -from [get_clocks clk] -to [get_pins {u_ring_node.u_acknowledge_sync.stage$*/D}]]]
if {![info exists ::handshake_bound]} {
    fail "the constraints set no handshake bound"
}
foreach {name arguments} $crossings {
    set paths [find_timing_paths {*}$arguments -path_delay max]
    if {[llength $paths] != 1} {
        fail "[llength $paths] paths found for the $name crossing"
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e9}]
    figure ${name}_slack [format %.3f $slack]
    figure ${name}_delay [format %.3f [expr {$::handshake_bound - $slack}]]
}
figure handshake_bound $::handshake_bound
close $report
