# Port timing of one corner

# Load one corner alone
# With several corners in one session the fast corner takes slow delays.
set corner $::env(HANDOFF_CORNER)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $library
}
read_def $::env(HANDOFF_DEF)

# Time the routed layout as the model session does
read_sdc $::env(HANDOFF_SDC)
read_spef -corner $corner $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts [format "port_timing: %s setup slack %.4f ns, hold slack %.4f ns" $corner \
          [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

proc clock_name {clock} {
    expr {$clock in {"" NULL} ? "-" : [get_name $clock]}
}

proc path_kind {path_end} {
    if {[$path_end is_unconstrained]} {
        return unconstrained
    } elseif {[$path_end is_path_delay]} {
        return path_delay
    }
    return clocked
}

set file [open $::env(PORT_TIMING) w]
puts $file "corner $corner"

# List the clocks and their source ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        lappend clock_ports $port
        puts $file "clock [get_name $clock] $port [get_property $clock period]"
    }
}

# Record the transition at every input
foreach port [all_inputs] {
    set name [get_full_name $port]
    puts $file "slew $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]\
                [get_property $port slew_min_rise] [get_property $port slew_min_fall]"
}

# Record the worst check from each input, one for each clock
# A path end gives the slack of the check and the arrival at the port, which
# is the input delay plus the clock arrival at its reference pin.
set inputs 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    incr inputs
    foreach check {max min} {
        foreach transition {rise fall} {
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $check \
                                  -group_path_count 1 -endpoint_path_count 1] {
                set start [lindex [get_property $path_end points] 0]
                set clock [clock_name [get_property $path_end endpoint_clock]]
                puts $file "input $name $check $transition $clock [path_kind $path_end] [$path_end check_role]\
                            [ns [$path_end slack]] [ns [$start arrival]]"
            }
        }
    }
}

# Record the latest and earliest arrival at each output, for each clock
# The arrivals are read at the port rather than from path ends, because the
# outputs under a false path have none. A path lists its pins back to the
# clock's source port.
set outputs 0
foreach port [all_outputs] {
    set name [get_full_name $port]
    incr outputs
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach check {max min} {
        foreach transition {rise fall} {
            set arrivals [dict create]
            set iterator [$vertex path_iterator $transition $check]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set source [get_full_name [lindex [$path pins] end]]
                set arrival [$path arrival]
                if {![dict exists $arrivals $source]
                    || ($check eq "max") == ($arrival > [dict get $arrivals $source])} {
                    dict set arrivals $source $arrival
                }
            }
            $iterator finish
            dict for {source arrival} $arrivals {
                puts $file "output $name $check $transition $source [ns $arrival]"
            }
        }
    }
}
close $file
puts "port_timing: wrote $::env(PORT_TIMING) with $inputs inputs and $outputs outputs"
