# Setup repair after placement

# Repair setup before the clock tree
# Hold waits for the tree, whose latencies it depends on.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
