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
