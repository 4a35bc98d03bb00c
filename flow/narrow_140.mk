# Flow settings for tical_narrow

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_140.mk

# Clock tree and repair
export CLOCK_BALANCE_GATE = $(NARROW_CLOCK_BALANCE)
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_balance.tcl
export SETUP_SLACK_MARGIN = $(NARROW_SETUP_MARGIN)
