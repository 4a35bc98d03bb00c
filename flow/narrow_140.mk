# Flow settings for tical_narrow

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_140.mk

# Repair
# The repairs aim 0.45 ns above the clock: 0.2 ns of setup slack with the
# metal fill, plus the 0.252 ns that the fill, kept back from the critical
# nets, took from this layout's release 1.7 database (run
# fill-keepback-1.8), rounded up (design review TF-3).
export SETUP_SLACK_MARGIN = 0.45
