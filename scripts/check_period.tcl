# Clock period check of the constraints

set view $::env(PERIOD_VIEW)
set period $::env(PERIOD_NS)
set other_period $::env(PERIOD_OTHER_NS)
set sdc_dir [file normalize $::env(PERIOD_SDC_DIR)]
set sdc_file $sdc_dir/tical_$::env(PERIOD_MODE).sdc
set written $::env(PERIOD_WRITTEN)

proc stop {message} {
    puts "check_period: $::view FAIL $message"
    exit 2
}

proc require {path} {
    if {![file isfile $path]} {
        stop "missing input $path"
    }
    return $path
}

# Match values within half a picosecond of the written six digits
proc near {value target} {
    expr {abs($value - $target) < 0.0005}
}

# Read the cells, the SRAMs and the netlist
foreach lef $::env(PERIOD_LEFS) {
    read_lef [require $lef]
}
foreach library $::env(PERIOD_LIBS) {
    read_liberty [require $library]
}
read_verilog [require $::env(PERIOD_NETLIST)]
link_design tical
puts "check_period: $view netlist $::env(PERIOD_NETLIST)"

# Load the mode from the folder above the constraints
# The SDC files source their neighbours by the path constraints/NAME, so they
# are read from the folder that holds the constraint folder, and a folder of
# another name would load other files.
if {[file tail $sdc_dir] ne "constraints"} {
    stop "the constraint folder must be named constraints, not [file tail $sdc_dir]"
}
require $sdc_file
cd [file dirname $sdc_dir]
set free [expr {[info exists ::env(SCAN_ENABLE_FREE)] ? "SCAN_ENABLE_FREE=$::env(SCAN_ENABLE_FREE)" : "no SCAN_ENABLE_FREE"}]
puts "check_period: $view loading $sdc_file with CLK_PERIOD_NS=$::env(CLK_PERIOD_NS) and $free"
if {[catch {read_sdc $sdc_file} message]} {
    stop "cannot load $sdc_file: $message"
}
if {[catch {write_sdc -no_timestamp -digits 6 $written} message]} {
    stop "cannot write $written: $message"
}

# Read the written constraints back as plain Tcl
# Each command of the file runs in a safe interpreter that knows only the
# commands below, so a command that this check does not know stops it.
set parser [interp create -safe]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    $parser alias $command name_objects
}
foreach command {create_clock set_max_delay set_input_delay set_output_delay} {
    $parser alias $command record $command
}
foreach command {current_design set_clock_uncertainty set_clock_latency set_propagated_clock set_clock_groups
                 set_clock_transition set_false_path set_multicycle_path set_min_delay set_case_analysis
                 set_driving_cell set_load set_input_transition set_timing_derate set_max_transition
                 set_max_capacitance set_max_fanout set_disable_timing set_operating_conditions
                 set_wire_load_mode set_wire_load_model} {
    $parser alias $command ignore $command
}

proc name_objects {args} {
    lindex $args end
}

set other_commands 0
proc ignore {command args} {
    incr ::other_commands
}

# Split a command into its options and its other words
set valued {-name -period -waveform -clock -reference_pin -from -to -through -rise_from -rise_to -fall_from
            -fall_to -rise_through -fall_through -comment}
set flags {-add -add_delay -max -min -rise -fall -clock_fall -ignore_clock_latency -reset_path
           -network_latency_included -source_latency_included}
proc split_words {command words} {
    set options {}
    set others {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string is double -strict $word] || ![string match -* $word]} {
            lappend others $word
        } elseif {$word in $::valued} {
            incr index
            dict set options $word [lindex $words $index]
        } elseif {$word in $::flags} {
            dict set options $word 1
        } else {
            error "$command has the option $word, which this check does not know"
        }
    }
    list $options $others
}

set clocks {}
set max_delays {}
set port_delays {}
proc record {command args} {
    lassign [split_words $command $args] options others
    switch $command {
        create_clock {
            if {![dict exists $options -name] || ![dict exists $options -period]
                    || ![string is double -strict [dict get $options -period]]} {
                error "create_clock without a name or a numeric period"
            }
            lappend ::clocks [list [dict get $options -name] [dict get $options -period]]
        }
        set_max_delay {
            if {[llength $others] != 1 || ![string is double -strict [lindex $others 0]]} {
                error "set_max_delay without exactly one numeric bound"
            }
            set span {}
            foreach key {-from -through -to} {
                if {[dict exists $options $key]} {
                    lappend span "$key [join [dict get $options $key]]"
                }
            }
            lappend ::max_delays [list [lindex $others 0] [join $span]]
        }
        default {
            if {[llength $others] != 2 || ![string is double -strict [lindex $others 0]]} {
                error "$command without a numeric delay and its ports"
            }
            set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
            foreach port [lindex $others 1] {
                lappend ::port_delays [list [lindex $others 0] $kind $port]
            }
        }
    }
}

set channel [open [require $written]]
set text [read $channel]
close $channel
set statement ""
set line_number 0
foreach line [split $text \n] {
    incr line_number
    append statement $line \n
    if {![info complete $statement]} {
        continue
    }
    if {[catch {$parser eval $statement} message]} {
        stop "cannot parse the statement that ends on line $line_number of $written: $message"
    }
    set statement ""
}
if {[string trim $statement] ne ""} {
    stop "$written ends inside a statement"
}
puts "check_period: $view read back [llength $clocks] clocks, [llength $max_delays] max delays,\
      [llength $port_delays] port delays and $other_commands other commands"

# Hold the bounds to the grade's period
# In shift the tester's clock takes the place of clk, so only func holds
# clk's period to the grade's.
set other_half [expr {$other_period / 2.0}]
set faults {}
set clk_periods [lmap entry $clocks {if {[lindex $entry 0] ne "clk"} continue; lindex $entry 1}]
if {![llength $clk_periods]} {
    lappend faults "no clock clk"
}
foreach value $clk_periods {
    if {[near $value $other_period] || [near $value $other_half]} {
        lappend faults "clk period [format %g $value] ns"
    } elseif {$::env(PERIOD_MODE) eq "func" && ![near $value $period]} {
        lappend faults "clk period [format %g $value] ns, not the grade's $period ns"
    }
}
foreach entry $max_delays {
    lassign $entry value span
    if {[near $value $other_period] || [near $value $other_half]} {
        lappend faults "set_max_delay [format %g $value] ns $span"
    }
}
set longest [tcl::mathfunc::max -1 {*}[lmap entry $max_delays {lindex $entry 0}]]
if {![llength $max_delays]} {
    lappend faults "no set_max_delay"
} elseif {![near $longest $period]} {
    lappend faults "longest set_max_delay [format %g $longest] ns, not the grade's $period ns"
}
foreach kind {input output} {
    foreach target [list $other_period $other_half] {
        set ports [lmap entry $port_delays {
            lassign $entry value entry_kind port
            if {$entry_kind ne $kind || ![near $value $target]} continue
            set port
        }]
        if {[llength $ports]} {
            set shown [lrange [lsort -unique $ports] 0 3]
            lappend faults "[llength $ports] $kind delays at [format %g $target] ns ([join $shown {, }][expr {[llength $ports] > 4 ? ", ..." : ""}])"
        }
    }
}
foreach fault $faults {
    puts "check_period: $view fault: $fault"
}

# Report the view on one line
proc values {numbers} {
    join [lsort -real -unique [lmap value $numbers {format %g $value}]] {, }
}
set delays [lmap entry $max_delays {format %g [lindex $entry 0]}]
set inputs [lmap entry $port_delays {if {[lindex $entry 1] ne "input"} continue; lindex $entry 0}]
set outputs [lmap entry $port_delays {if {[lindex $entry 1] ne "output"} continue; lindex $entry 0}]
set summary "clk [values $clk_periods] ns, set_max_delay [join $delays {, }] ns,\
             input delays [values $inputs] ns, output delays [values $outputs] ns"
if {[llength $faults]} {
    puts "check_period: $view FAIL $summary, [llength $faults] faults"
    exit 1
}
puts "check_period: $view PASS $summary, none at [format %g $other_period] or [format %g $other_half] ns"
exit 0
