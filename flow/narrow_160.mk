# Flow settings for tical_narrow_160

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_160.mk

# Repair
# The narrow layout repairs and buffers the wide grade's netlist and aims
# 0.45 ns above the signed-off period: 0.2 ns of setup slack with the
# metal fill, plus the 0.249 ns that the fill, kept back from the critical
# nets, took from this layout's release 1.7 database (run
# fill-keepback-1.8), rounded up (design review TF-3).
export SETUP_SLACK_MARGIN = 0.45
