# Metal fill, the last stage of every layout

# Start and settings
# Fill works on the spare-cell stage's database in a flow variant of its
# own. Metal1 to Metal4 fill keeps MFil.d (1.0 um, the largest of the metal
# fill's spacings to other shapes) back from the keep-out edge.
FILL_VARIANT = $(if $(filter tical_narrow,$(OUTLINE)),narrow,base)_fill
FILL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/$(FILL_VARIANT)
FILL_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tical/$(FILL_VARIANT)
FILL_START_DB = $(SPARE_RESULTS)/6_1_fill.odb
FILL_RULES = $(FLOW_DIR)/fill_rules.json
FILL_EDGE_SPACING = $(shell python3 -c 'import json, sys; layers = json.load(open(sys.argv[1]))["layers"]; \
    print(*[str(item) for name in layers for item in (name, layers[name]["space_to_outline"])])' $(FILL_RULES))
FILL_KEEPOUT_SPACING = 1.0
FILL_WIRE_SPACING = $(shell python3 -c 'import json, sys; layers = json.load(open(sys.argv[1]))["layers"]; \
    print(*[str(item) for name in layers for item in (name, layers[name]["non-opc"]["space_to_non_fill"])])' $(FILL_RULES))

# Keep-back from the critical nets
# Every net on a path whose setup slack without fill lies within
# FILL_KEEPBACK_WINDOW (ns) of the worst is a critical net. The fill of each
# layer keeps the first distance (um) from the critical wires on that layer
# and the second from those on the layers above and below. A distance below
# the layer's fill spacing acts as that spacing, and 0 turns it off.
# FILL_NET_LIST names a file of critical nets, each with the layers to keep
# back from, to use in place of the timing.
# Only Metal1 keeps back from the layer above, because keeping any other
# layer back from the 10,000 to 17,000 critical nets takes it below its
# density minimum (run fill-keepback-1.8).
FILL_KEEPBACK_WINDOW = 0.65
FILL_KEEPBACK_SAME_LAYER = Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0
FILL_KEEPBACK_NEXT_LAYER = Metal1 0.6 Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0
FILL_NET_LIST ?=
FILL_SETTINGS = FILL_RULES=$(FILL_RULES) FILL_KEEPOUT_SPACING=$(FILL_KEEPOUT_SPACING) \
    FILL_EDGE_SPACING="$(FILL_EDGE_SPACING)" FILL_WIRE_SPACING="$(FILL_WIRE_SPACING)" \
    FILL_KEEPBACK_WINDOW=$(FILL_KEEPBACK_WINDOW) FILL_KEEPBACK_SAME_LAYER="$(FILL_KEEPBACK_SAME_LAYER)" \
    FILL_KEEPBACK_NEXT_LAYER="$(FILL_KEEPBACK_NEXT_LAYER)" FILL_NET_LIST=$(FILL_NET_LIST)
FILL_GDS = $(FILL_RESULTS)/6_final_fill.gds
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: grade-fill fill-repeat fill-picture keepout-picture

# Fill Metal1 to Metal5 and TopMetal1 in the routed database
$(FILL_RESULTS)/6_1_fill.odb: $(FILL_START_DB) \
        $(call content_stamp,fill_$(OUTLINE),$(FLOW_DIR)/fill.tcl $(FLOW_DIR)/parasitics.tcl $(FILL_RULES) $(FILL_NET_LIST),$(FILL_SETTINGS))
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk flow-clean OUTLINE=$(OUTLINE) FLOW_VARIANT=$(FILL_VARIANT)
	mkdir -p $(FILL_RESULTS) $(FILL_LOGS)
	cp $(FILL_START_DB) $(FILL_RESULTS)/fill_start.odb
	cp $(FILL_START_DB:.odb=.sdc) $(FILL_RESULTS)/fill_start.sdc
	cp $(FILL_START_DB:.odb=.sdc) $(FILL_RESULTS)/5_route.sdc
	cp $(FILL_START_DB:.odb=.sdc) $(FILL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(FILL_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/fill.tcl RUN_LOG_NAME_STEM=fill $(FILL_SETTINGS)
	test -s $@
	test -s $(FILL_RESULTS)/fill_nets.txt

# Report and merge the GDS
$(FILL_RESULTS)/6_final.gds: $(FILL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(FILL_VARIANT) do-6_final.sdc do-6_report do-gds

# Add the Activ and GatPoly fill and the marks
# Activ and GatPoly fill go into the GDS alone, outside every cell.
$(FILL_GDS): $(FILL_RESULTS)/6_final.gds $(call content_stamp,fill_gds_$(OUTLINE),$(PROJECT_ROOT)/scripts/fill_gds.py)
	cd $(PROJECT_ROOT) && $(FILL_PYTHON) scripts/fill_gds.py --gds $(FILL_RESULTS)/6_final.gds \
	    --def $(FILL_RESULTS)/6_final.def --out $@ > $(FILL_LOGS)/fill_gds.log 2>&1 \
	    || { tail -20 $(FILL_LOGS)/fill_gds.log; exit 1; }
	grep "^fill_gds" $(FILL_LOGS)/fill_gds.log | tail -12

grade-fill: $(FILL_GDS)

# Fill a filled layout again
# The stage must give the same fill on its own result, so the shape lists
# and the critical nets of both runs are compared. FILL_REPEAT_RULES gives
# the second run other rules, to see the comparison fail.
FILL_REPEAT = $(GRADE_BUILD)/fill_repeat/$(OUTLINE)
FILL_REPEAT_RULES ?= $(FILL_RULES)
fill-repeat: $(FILL_RESULTS)/6_1_fill.odb
	rm -rf $(FILL_REPEAT)
	mkdir -p $(FILL_REPEAT)
	cp $(FILL_RESULTS)/6_1_fill.odb $(FILL_REPEAT)/fill_start.odb
	cp $(FILL_RESULTS)/6_1_fill.sdc $(FILL_REPEAT)/fill_start.sdc
	$(ORFS) FLOW_VARIANT=$(FILL_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/fill.tcl RUN_LOG_NAME_STEM=fill_repeat \
	    RESULTS_DIR=$(FILL_REPEAT) $(FILL_SETTINGS) FILL_RULES=$(FILL_REPEAT_RULES)
	@first=$$(cat $(FILL_RESULTS)/fill_shapes.txt $(FILL_RESULTS)/fill_nets.txt | md5sum); \
	again=$$(cat $(FILL_REPEAT)/fill_shapes.txt $(FILL_REPEAT)/fill_nets.txt | md5sum); \
	echo "fill-repeat: $(LEVEL) first $$(wc -l < $(FILL_RESULTS)/fill_shapes.txt) shapes and $$(grep -vc '^#' $(FILL_RESULTS)/fill_nets.txt) nets," \
	    "again $$(wc -l < $(FILL_REPEAT)/fill_shapes.txt) shapes and $$(grep -vc '^#' $(FILL_REPEAT)/fill_nets.txt) nets"; \
	if [ "$$first" = "$$again" ]; then echo "fill-repeat: PASS the same fill and nets"; else echo "fill-repeat: FAIL the fill or nets differ"; exit 1; fi

# Draw the fill beside the keep-out's north-east corner
# The picture shows Metal1 and Metal2 with their fill and the Activ and
# GatPoly fill of the wide 140 MHz layout, 90 x 60 um around the corner.
FILL_PICTURE = doc/fill_keepout_corner.png
FILL_PICTURE_BOX = 320 250 410 310
FILL_PICTURE_LAYERS = 8/0 8/22 10/22 1/22 5/22

fill-picture:
	cd $(PROJECT_ROOT) && $(FILL_PYTHON) scripts/fill_picture.py --gds $(FILL_GDS) \
	    --lyp $(PLATFORM_DIR)/sg13g2.lyp --box $(FILL_PICTURE_BOX) --layers $(FILL_PICTURE_LAYERS) \
	    --width 900 --output $(FILL_PICTURE)

# Draw the keep-out's north-east corner with the clearance
# The wide 140 MHz layout's wells, implants, Activ and Metal1 to Metal3,
# with the keep-out and the cells' clearance strip outlined, 36 x 24 um.
KEEPOUT_PICTURE = doc/keepout_clearance_corner.png
KEEPOUT_PICTURE_BOX = 352 272 388 296
KEEPOUT_PICTURE_LAYERS = 31/0 14/0 1/0 5/0 8/0 10/0 30/0 1/22 8/22 10/22 30/22
KEEPOUT_PICTURE_OUTLINES = --outline 0 0 364.32 287.28 --outline 364.32 0 367.20 291.06

keepout-picture:
	cd $(PROJECT_ROOT) && $(FILL_PYTHON) scripts/fill_picture.py --gds $(FILL_GDS) \
	    --lyp $(PLATFORM_DIR)/sg13g2.lyp --box $(KEEPOUT_PICTURE_BOX) --layers $(KEEPOUT_PICTURE_LAYERS) \
	    $(KEEPOUT_PICTURE_OUTLINES) --width 900 --output $(KEEPOUT_PICTURE)
