# Flow settings for tical_narrow_160

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_160.mk

# Repair
# The narrow layout repairs and buffers the wide grade's netlist and aims
# 0.55 ns above the signed-off period: 0.2 ns of setup slack with the metal
# fill, plus the 0.346 ns that the fill took from this layout in release
# 1.6, rounded up (design review KO-4).
export SETUP_SLACK_MARGIN = 0.55
