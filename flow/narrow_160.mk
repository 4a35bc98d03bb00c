# Flow settings for tical_narrow_160

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_160.mk

# Repair
# The narrow layout repairs and buffers the wide grade's netlist and aims
# 0.65 ns above the signed-off period: 0.2 ns of setup slack with the
# metal fill, plus the largest cost of the fill on one endpoint of this
# layout with the ECO stage's slew bound, up to 0.252 ns, with 0.2 ns of
# allowance. At 0.45 ns the reset net from u_main_reset.released lost
# 0.252 ns to the fill and left +0.1996 ns with fill; at 0.65 ns the layout
# kept +0.575 ns (run slew-bound-1.8; design review TF-3).
export SETUP_SLACK_MARGIN = 0.65
