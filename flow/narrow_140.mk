# Flow settings for tical_narrow

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_140.mk

# Repair
# The repairs aim 0.40 ns above the clock: 0.2 ns of setup slack with the
# metal fill, plus the fill's measured cost on this layout's worst slack,
# 0.137 ns, plus 0.05 ns for the spread between builds, rounded up (run
# signoff-1.8; design review TF-3). Its largest cost on one endpoint, 0.362
# ns, lay on a path with slack to spare. At 0.50 ns the layout drew 0.025 mW
# of logic power more than release 1.7; at 0.40 ns, with the inverter tree at
# 0.20 ns, it keeps +0.281 ns of setup slack with fill (run power-1.8).
export SETUP_SLACK_MARGIN = 0.40
