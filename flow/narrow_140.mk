# Flow settings for tical_narrow

include $(dir $(lastword $(MAKEFILE_LIST)))narrow.mk
include $(dir $(lastword $(MAKEFILE_LIST)))grade_140.mk

# Repair
export SETUP_SLACK_MARGIN = $(NARROW_SETUP_MARGIN)
