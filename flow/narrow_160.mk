# Flow settings for tical_narrow_160

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_160.mk

# Repair
# The narrow layout repairs and buffers the wide grade's netlist against the
# signed-off period.
export SETUP_SLACK_MARGIN = 0.05
