# Setup repair after placement

# Repair setup before the clock tree
# Hold waits for the tree, whose latencies it depends on.
# A speed grade that aims below its period sets SETUP_SLACK_MARGIN.
set setup_margin 0
if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
