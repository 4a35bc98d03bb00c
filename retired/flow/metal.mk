# Metal-only change of release 1.3 on the spare cells of both layouts

# Final layouts of release 1.2
# The change starts from the spare-cell layout that this tree builds, which
# must equal the released one byte for byte.
METAL_RELEASE = 1.2
METAL_RELEASE_NEXT = 1.3
SPARE_MD5_tical = 20fc0e7779424d893645b5a9ba48830e
SPARE_MD5_tical_narrow = ba66acb52309a1bb9692f56203d363cf

# The change
# The ring node's copy of the main reset is cleared by the AND of the ring
# domain's reset and main_rst_n. The spare AND2 of the group nearest to the
# copy's two flip-flops takes the ring reset from their clear pins and
# main_rst_n from the first one's D pin, and drives both clears. The
# flip-flops are named by their registers.
METAL_FLOPS = u_ring_node.u_main_reset_sync.stage u_ring_node.u_main_reset_sync.q
METAL_SPARE_CELL = sg13g2_and2_1
METAL_NET = u_ring_node.main_sync_rst_n
METAL_BUFFERS = sg13g2_buf_*

# Layers of the changed nets
# The pins are on Metal1, so Via1 and its Metal1 cover change in any case.
# Metal2 and Metal3 cross each other and reach every pin between them, so
# Metal4 and above keep their masks.
METAL_LAYERS = Metal2-Metal3

# Final layouts of release 1.3
# Release 1.4 keeps them as released, so each final DEF of the change must
# equal release 1.3's byte for byte.
METAL_MD5_tical = b624f5495d0702440992c7614083e087
METAL_MD5_tical_narrow = 6e2a664dbca8ec41e8209e84eaa3d3f6

METAL_VARIANT = $(if $(filter tical_narrow,$(OUTLINE)),narrow,base)_metal
METAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/$(METAL_VARIANT)
METAL_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tical/$(METAL_VARIANT)
METAL_ROOT = $(PROJECT_ROOT)/build/metal/$(OUTLINE)
METAL_START = $(SPARE_RESULTS)/6_final.def

.PHONY: metal-start metal-eco metal-netlist metal-check

# Apply the RTL patch of release 1.3 to a copy of release 1.2's RTL
# Release 1.2 kept the RTL of release 1.1. The tree's rtl/ must hold exactly
# the patched RTL, whose netlist is the reference of the equivalence check.
METAL_PATCHES = $(PROJECT_ROOT)/eco/ring_reset.patch
METAL_SOURCE = $(PROJECT_ROOT)/build/metal/source
METAL_SYNTH_DIR = $(PROJECT_ROOT)/build/metal/synth
METAL_NETLIST = $(METAL_SYNTH_DIR)/tical.v

$(METAL_SOURCE)/patched: $(ECO_SOURCE)/patched $(call content_stamp,metal_patches,$(METAL_PATCHES) $(RTL_FILES))
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(METAL_SOURCE)/rtl
	@for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$(basename $$patch)"; \
	    patch -s -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@diff -r $(METAL_SOURCE)/rtl $(PROJECT_ROOT)/rtl \
	    || { echo "metal: FAIL rtl/ differs from release $(METAL_RELEASE)'s RTL with the patches of release $(METAL_RELEASE_NEXT)"; exit 1; }
	touch $@

# Synthesize the patched RTL with the release's settings
ifneq ($(SYNTH_DIR),$(METAL_SYNTH_DIR))
$(METAL_NETLIST): $(METAL_SOURCE)/patched
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk $(METAL_NETLIST) SYNTH_DIR=$(METAL_SYNTH_DIR) \
	    SYNTH_STAMP=metal_synth RTL_FILES="$(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv))"
endif

metal-netlist: $(METAL_NETLIST)

# Check the start against the release
metal-start:
	@found=$$(md5sum < $(METAL_START) | cut -c1-32); \
	if [ "$$found" != "$(SPARE_MD5_$(OUTLINE))" ]; then \
	    echo "metal: FAIL $(OUTLINE) final DEF of release $(METAL_RELEASE) has MD5 $$found, the release has $(SPARE_MD5_$(OUTLINE))"; \
	    exit 1; fi; \
	echo "metal: $(OUTLINE) final DEF equals release $(METAL_RELEASE) (MD5 $$found)"

# Rewire the spare and route the changed nets
# The change works in a flow variant of its own on a copy of the spare-cell
# final database, and the flow then reports and merges the GDS of that
# variant.
METAL_SETTINGS = $(METAL_FLOPS) $(METAL_SPARE_CELL) $(METAL_NET) $(METAL_BUFFERS) $(METAL_LAYERS)
$(METAL_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/6_final.odb \
        $(call content_stamp,metal_$(OUTLINE),$(FLOW_DIR)/metal_eco.tcl,$(METAL_SETTINGS))
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk metal-start OUTLINE=$(OUTLINE)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk flow-clean OUTLINE=$(OUTLINE) FLOW_VARIANT=$(METAL_VARIANT)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_ROOT)
	cp $(SPARE_RESULTS)/6_final.odb $(METAL_RESULTS)/eco_start.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/eco_start.sdc
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/metal_eco.tcl \
	    RUN_LOG_NAME_STEM=metal_eco METAL_FLOPS='$(METAL_FLOPS)' METAL_SPARE_CELL=$(METAL_SPARE_CELL) \
	    METAL_NET=$(METAL_NET) METAL_LAYERS=$(METAL_LAYERS) METAL_BUFFERS='$(METAL_BUFFERS)' \
	    SPARE_PREFIX=$(SPARE_PREFIX) METAL_RELEASE=$(METAL_RELEASE_NEXT) METAL_RECORD=$(METAL_ROOT)/record.json METAL_OUTLINE=$(OUTLINE)
	test -s $@

metal-eco: $(METAL_RESULTS)/6_1_fill.odb $(METAL_NETLIST)
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_final.sdc do-6_report do-gds

# Check the final layout against release 1.3
metal-check:
	@found=$$(md5sum < $(METAL_RESULTS)/6_final.def | cut -c1-32); \
	if [ "$$found" != "$(METAL_MD5_$(OUTLINE))" ]; then \
	    echo "metal: FAIL $(OUTLINE) final DEF has MD5 $$found, release $(METAL_RELEASE_NEXT) has $(METAL_MD5_$(OUTLINE))"; \
	    exit 1; fi; \
	echo "metal: $(OUTLINE) final DEF equals release $(METAL_RELEASE_NEXT) (MD5 $$found)"
