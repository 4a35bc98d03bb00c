# Flow settings for tical_narrow

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_140.mk

# Repair
# The repairs aim 0.50 ns above the clock: 0.2 ns of setup slack with the
# metal fill, plus the largest cost of the fill on one endpoint of this
# layout with the ECO stage's slew bound, 0.205 ns, plus 0.05 ns for the
# spread between builds, rounded up (run signoff-1.8; design review TF-3).
export SETUP_SLACK_MARGIN = 0.50
