# Extraction as the sign-off does it

# Set the sign-off's via resistances
# The kit's nominal extraction rules are used with these via resistances,
# and the capacitance is scaled by 1.12 at the slow corner and 0.88 at the
# fast one, so that the flow sees the sign-off's wire delays (the flow's own
# rules read a long wire of tical_narrow_160 0.12 ns faster).
set ::parasitics_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::parasitics_scales {slow 1.12 fast 0.88}
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal

# Extract the layout and read it at each corner
proc eco_parasitics {out_dir name} {
    extract_parasitics -ext_model_file $::parasitics_rules
    write_spef $out_dir/$name.spef
    set channel [open $out_dir/$name.spef r]
    set text [read $channel]
    close $channel
    foreach {corner scale} $::parasitics_scales {
        if {$corner ni $::env(CORNERS)} {
            error "parasitics: no corner $corner in CORNERS ($::env(CORNERS))"
        }
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "parasitics: no capacitance unit of 1 PF in $out_dir/$name.spef"
        }
        set channel [open $out_dir/${name}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}
