# Parasitics with metal fill

set layout $::env(FILL_LAYOUT)
set out_dir $::env(FILL_OUT)
set with_fill $::env(FILL_SHAPES)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Scale the nominal rules for each corner
# The kit's rule file is nominal only. As in the sign-off, the slow corner
# takes its capacitance times 1.12 and the fast corner times 0.88, with the
# resistance unchanged.
set corners {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}

proc require {path} {
    if {![file isfile $path]} {
        puts "fill_parasitics: missing input $path"
        exit 2
    }
    return $path
}

# Read the layout
read_lef [require $platform/lef/sg13g2_tech.lef]
read_lef [require $platform/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
    read_lef [require $sram_dir/lef/$macro.lef]
}
read_def [require $layout]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "fill_parasitics: $layout"

# Turn the fill into ground wiring
# The extractor leaves the database's fill shapes out. As special wiring of
# VSS each shape is seen, and the capacitance to it counts as ground
# capacitance. Real fill floats, so this is the most capacitance that the
# fill can add.
set fills [$block getFills]
if {$with_fill} {
    if {[llength $fills] == 0} {
        puts "fill_parasitics: FAIL the layout holds no fill"
        exit 1
    }
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        puts "fill_parasitics: FAIL the layout has no net VSS"
        exit 1
    }
    set wiring [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $wiring [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
        odb::dbFill_destroy $fill
    }
    puts "fill_parasitics: [llength $fills] fill shapes added to VSS"
} else {
    foreach fill $fills {
        odb::dbFill_destroy $fill
    }
    puts "fill_parasitics: [llength $fills] fill shapes left out"
}

# Set the sign-off's cut resistances
# They equal the technology LEF's values, and are set again so that the
# extraction keeps them should the LEF change.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract at the nominal corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [require $rules]
file mkdir $out_dir
set nominal $out_dir/nominal.spef
write_spef $nominal

# Write each corner's copy
# The copies differ in the capacitance unit alone.
set channel [open $nominal r]
set text [read $channel]
close $channel
foreach {corner scale} $corners {
    set unit [format "*C_UNIT %s PF" $scale]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit scaled] != 1} {
        puts "fill_parasitics: FAIL no capacitance unit of 1 PF in $nominal"
        exit 1
    }
    set channel [open $out_dir/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    puts "fill_parasitics: wrote $out_dir/$corner.spef ($unit)"
}
file delete $nominal
