# Flow settings for tical_narrow_160

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_160.mk

# Repair
# The narrow layout repairs and buffers the wide grade's netlist and aims
# 0.45 ns above the signed-off period: 0.2 ns of setup slack with the
# metal fill, plus the largest cost of the fill on one endpoint of this
# layout with the ECO stage's slew bound, 0.191 ns, plus 0.05 ns for the
# spread between builds, rounded up (run signoff-1.8; design review TF-3).
export SETUP_SLACK_MARGIN = 0.45
