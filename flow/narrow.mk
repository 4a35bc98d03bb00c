# Flow settings for tical_narrow

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Outline
# The east edge moves in by a strip of 9% of the wide free area over the
# core height, 131,029 um2 or 119.94 um, rounded to 250 sites. The rest of
# the floorplan is taken from the wide final layout.
export FLOORPLAN_DIE_SIZE = 1700.64 1137.78
export FLOORPLAN_STRIP = 120.00
export FLOORPLAN_ASPECT_RATIO =
export FLOORPLAN_UTILIZATION = 54.7

# Placement
# The start netlist holds the wide flow's scan chains, so they are not
# stitched again.
export POST_GLOBAL_PLACE_TCL =
