# Worst paths into the registers of a functional ECO

set corner $::env(REPORT_CORNER)
foreach input [list $::env(REPORT_DB) $::env(REPORT_SDC) $::env(REPORT_SPEF) $::env(PATCH_REPORT) {*}$::env(REPORT_LIBS)] {
    if {![file readable $input]} {
        puts "patch_paths: FAIL cannot read $input"
        exit 1
    }
}

# Load one corner alone
define_corners $corner
foreach library $::env(REPORT_LIBS) {
    read_liberty -corner $corner $library
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef -corner $corner $::env(REPORT_SPEF)

# Read the registers that the patch touched
set registers {}
set handle [open $::env(PATCH_REPORT)]
set text [read $handle]
close $handle
foreach {match name} [regexp -all -inline {"([^"]+)/D"} $text] {
    lappend registers [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
}
set pins [concat {*}$registers]
if {[llength $pins] == 0} {
    puts "patch_paths: FAIL no register input of the patch found"
    exit 1
}
puts "patch_paths: [llength $pins] register inputs"

# Report the worst setup or hold path into them
set delay [expr {$::env(REPORT_CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -to $pins -format full_clock_expanded -digits 3 -fields {fanout cap slew}
set slacks [lmap pin $pins {get_property $pin slack_$delay}]
puts [format "patch_paths: %s %s worst slack into the patch's registers %.3f ns" $corner $::env(REPORT_CHECK) \
          [lindex [lsort -real $slacks] 0]]
