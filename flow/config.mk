# Flow settings for tical

export DESIGN_NAME = tical
export DESIGN_NICKNAME = tical
export PLATFORM = ihp-sg13g2
ifndef PROJECT_ROOT
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif

# Netlist and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/build/synth/tical.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tical_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export LOAD_ADDITIONAL_FILES = 0

# Corners
export CORNERS = slow fast

# Floorplan
# The die, core margins and keep-out were fixed at RTL freeze. Chip
# integration plans on them, so the outline step only checks the
# synthesized area against them.
export FLOORPLAN_RECORD = $(OBJECTS_DIR)/outline.tcl
export FLOORPLAN_DIE_SIZE = 1820.64 1137.78
export FLOORPLAN_CORE_MARGIN = 20.16 22.68
export FLOORPLAN_KEEPOUT_SIZE = 364.32 287.28
# Clearance of the cells and rows from the keep-out's east and north edges,
# and of Metal1 to Metal4 strips beside it, in um. The floorplan guide,
# section Keep-out clearance, derives them from the kit's spacing rules and
# the cells' overhangs (scripts/keepout_clearance.py, which checks these
# figures): six sites east (NBL.d's 2.20 um and the clock gate's 0.30 um
# of NWell overhang), one row north, and strips that keep routed metal
# 0.60 um (M1.f, Mn.f) from the edge.
export FLOORPLAN_KEEPOUT_CLEARANCE = 2.88 3.78
export FLOORPLAN_KEEPOUT_ROUTING_CLEARANCE = 0.42
export FLOORPLAN_ASPECT_RATIO = 1.6
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_UTILIZATION_TOLERANCE = 1
export FLOORPLAN_MACRO_HALO = 20
export FLOORPLAN_PIN_FACE_HALO = 5
export FLOORPLAN_CAPTURE_CHANNEL = 100
export FLOORPLAN_DATAPATH_CHANNEL = 150
export FLOORPLAN_TOP_BAND = 60
export FLOORPLAN_WINDOW_GAP = 40
export FLOORPLAN_COEF_PIN_CENTER = 0.33
export FLOORPLAN_RING_PIN_OFFSET = 60
export FLOORPLAN_NORTH_PIN_FIRST = 0.10
export FLOORPLAN_NORTH_PIN_LAST = 0.80
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/routing_layers.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/keepout.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# Clock tree
# Liberty limits every cell to a fanout of 8, clock buffers included, so a
# leaf cluster holds at most 8 sinks.
export CTS_CLUSTER_SIZE = 8

# Timing repair waits until the constraints are read again with the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl

# Repair hold with 0.1 ns in hand at both corners
# The margin covers the step from estimated to extracted wires at the SRAM
# inputs, whose hold times are long.
export HOLD_SLACK_MARGIN = 0.1
# The ECO stage on the routed layout repairs hold with 0.02 ns in hand: its
# wires are extracted as the sign-off extracts them, so the margin above
# needs no room for estimated wires there. With 0.1 ns it put 496 hold
# buffers into tical_160 (+0.10 mW) where the sign-off read +0.061 ns.
export ECO_HOLD_SLACK_MARGIN = 0.02

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill the rows with plain fill cells
# Decap cells break the kit's rule M1.b next to routed Metal1.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
