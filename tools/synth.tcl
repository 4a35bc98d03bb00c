# Synthesis of tical

# Read the settings that the make include exports
set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir/reports

# Read the slow corner, the SRAMs last
# The first Liberty file sets the time unit, so the standard cells lead.
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_STDCELL_LIB) {*}$::env(SRAM_SLOW_LIBS)

# Read the wires of the process and the cell outlines
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef {*}$::env(SRAM_LEFS)

# Read the RTL
set parameters {}
foreach assignment $::env(DESIGN_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# Keep every register of the RTL under its own name and polarity
# The equivalence check and the sign-off structure check pair registers by
# name, so constant or duplicate registers must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Use tie cells, and leave port buffers to the placer
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer -none

# Read the functional constraints
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SDC_FILE)

# Synthesize, keeping the inner stages for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_design_area > $out_dir/reports/area.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_wns > $out_dir/reports/wns.txt
report_tns >> $out_dir/reports/wns.txt
report_results > $out_dir/reports/results.txt
