# Flow settings for tical_narrow

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_140.mk

# Repair
# The repairs aim 0.39 ns above the clock: 0.2 ns of setup slack with the
# metal fill, plus the fill's measured cost on this layout's worst slack,
# 0.135 ns, plus 0.05 ns for the spread between builds, rounded up (run
# signoff-1.10; design review TF-3). Its largest cost on one endpoint lay
# on a path with slack to spare. At 0.40 ns, from release 1.8's cost of
# 0.137 ns, the layout drew 0.045 mW of logic power more than release 1.7
# (run signoff-1.10).
export SETUP_SLACK_MARGIN = 0.39
