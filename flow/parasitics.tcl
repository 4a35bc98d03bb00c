# Extraction as the sign-off does it

# Extractor, rules and corners
# The routed layout is extracted by OpenROAD's extractor, which the sign-off
# runs, with the kit's nominal rules and the sign-off's via resistances. The
# router's own extractor reads the same wires with 3.6% more capacitance
# over tical_160 (up to 16% on short nets), which put the stage's setup
# 0.07 ns below the sign-off's on the readout paths. The capacitance is
# scaled by 1.12 at the slow corner and 0.88 at the fast one through the
# SPEF unit.
set ::parasitics_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::parasitics_scales {slow 1.12 fast 0.88}
set ::parasitics_cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::parasitics_extractor openroad
set ::parasitics_clock_helper /opt/signoff/sdc.tcl
if {[info exists ::env(PARASITICS_EXTRACTOR)] && $::env(PARASITICS_EXTRACTOR) ne ""} {
    set ::parasitics_extractor $::env(PARASITICS_EXTRACTOR)
}

# Extract the layout and read it at each corner
proc eco_parasitics {out_dir name} {
    foreach corner [dict keys $::parasitics_scales] {
        if {$corner ni $::env(CORNERS)} {
            error "parasitics: no corner $corner in CORNERS ($::env(CORNERS))"
        }
    }

    # Write the layout and the extractor's script
    set def $out_dir/${name}_layout.def
    set script $out_dir/${name}_extract.tcl
    set log $out_dir/${name}_extract.log
    set spef $out_dir/$name.spef
    file delete $spef
    write_def $def
    set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
    set channel [open $script w]
    foreach lef $lefs {
        puts $channel [list read_lef $lef]
    }
    puts $channel [list read_def $def]
    puts $channel [list foreach {layer ohms} $::parasitics_cuts \
                       {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
    puts $channel "define_process_corner -ext_model_index 0 nominal"
    puts $channel [list extract_parasitics -ext_model_file $::parasitics_rules]
    puts $channel [list write_spef $spef]
    close $channel

    # Extract in a session of the extractor's own
    # exec fails on the extractor's exit code, and an error inside the
    # script does not end it, so the SPEF is checked as well.
    puts "parasitics: extracting $def with $::parasitics_extractor"
    exec $::parasitics_extractor -no_splash -no_init -threads 1 -exit $script > $log 2>@1
    if {![file exists $spef] || [file size $spef] == 0} {
        error "parasitics: the extractor wrote no $spef (see $log)"
    }
    file delete $def $script

    # Scale the capacitance for each corner and read it
    set channel [open $spef r]
    set text [read $channel]
    close $channel
    foreach {corner scale} $::parasitics_scales {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "parasitics: no capacitance unit of 1 PF in $spef"
        }
        set channel [open $out_dir/${name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

# Count the port budgets from the extracted clock arrival
# The written constraints count the port budgets from the register clock pin
# that at_mean_arrival picked when the clock tree was built, on estimated
# wires, and on the routed layout that pin can lie 0.03 ns off the mean
# arrival. The pin of each clock is picked again on the extracted wires, for
# both corners at once, and the constraints are read into a new mode rather
# than the delays set again, because replacing an input delay that has a
# reference pin can crash the timer. Only the first new mode takes over the
# session's scenes, so this runs once in a session.
proc eco_reference_pins {out_dir name} {
    if {[sta::cmd_mode_name] ne "default"} {
        error "parasitics: the reference pins were already picked in this session (mode [sta::cmd_mode_name])"
    }
    source $::parasitics_clock_helper
    set ::clock_tree_built 1

    # Read the session's constraints
    set sdc $out_dir/${name}_ports.sdc
    write_sdc -no_timestamp $sdc
    set channel [open $sdc r]
    set text [read $channel]
    close $channel

    # Pick each clock's pin again
    set clocks {}
    set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
    set found [regexp -all -inline -- $pattern $text]
    if {[llength $found] / 3 != [regexp -all -- {-reference_pin} $text]} {
        error "parasitics: a reference pin in $sdc is not on one line with its clock"
    }
    foreach {line clock pin} $found {
        if {[dict exists $clocks $pin] && [dict get $clocks $pin] ne $clock} {
            error "parasitics: $pin is the reference pin of both [dict get $clocks $pin] and $clock"
        }
        dict set clocks $pin $clock
    }
    set swaps {}
    dict for {pin clock} $clocks {
        set words [at_mean_arrival $clock]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            error "parasitics: at_mean_arrival gave $clock no reference pin ($words)"
        }
        set chosen [get_full_name [lindex $words $index+1]]
        puts "parasitics: port budgets of $clock count from $chosen, not $pin"
        lappend swaps "-reference_pin \[get_pins {$pin}\]" "-reference_pin \[get_pins {$chosen}\]"
    }

    # Count the output ports' hold budgets from the pin's early arrival
    # The router times an output port's hold against its reference pin's
    # late clock arrival less the reconvergence credit, the sign-off against
    # the pin's early arrival with no credit, so the router saw such a path
    # up to 0.05 ns worse (tical_160 of run signoff-1.10, 0.072 against
    # 0.125 ns at coef_data[49]). Each minimum output delay therefore counts
    # from the ideal clock edge, plus the fast corner's early arrival of the
    # pin, where hold binds. The maximum delays and the input delays keep
    # their pins.
    set text [string map $swaps $text]
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp -- {^set_output_delay (\S+) (-clock \[get_clocks \{[^\}]+\}\])(.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                 $line -> delay clock middle pin ports]} {
            set sides [expr {[string match "* -min*" $middle] ? "min" : [string match "* -max*" $middle] ? "max" : "both"}]
            if {$sides ne "max"} {
                set early [eco_early_arrival $pin fast]
                set rest [string map {" -min" "" " -max" ""} $middle]
                lappend lines [format "set_output_delay %.6f %s -min%s %s" [expr {$delay + $early}] $clock $rest $ports]
                if {$sides eq "both"} {
                    lappend lines "set_output_delay $delay $clock -max$rest -reference_pin \[get_pins {$pin}\] $ports"
                }
                continue
            }
        }
        lappend lines $line
    }

    # Read the constraints again with the new pins
    set channel [open $sdc w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    set_mode func
    read_sdc $sdc
}


# The early clock arrival of a pin at one corner, in ns
proc eco_early_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set head "([get_name [lindex [get_property [get_pins $pin] clocks] 0]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "parasitics: no rising clock arrival at $pin at the $corner corner"
    }
    return $early
}
