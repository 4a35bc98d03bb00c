# Spare cells in both released layouts

# Final layouts of release 1.1
# The spare cells start from the patched layout that this tree builds, which
# must equal the released one byte for byte.
SPARE_RELEASE = 1.1
SPARE_RELEASE_NEXT = 1.2
PATCH_MD5_tical = e7137ccbd928eb061175f7ef53b7bbd0
PATCH_MD5_tical_narrow = 0f9d48b81d9a9d4c164be335f20fd050

include $(PROJECT_ROOT)/flow/spare_settings.mk

SPARE_VARIANT = $(if $(filter tical_narrow,$(OUTLINE)),narrow,base)_spare
SPARE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/$(SPARE_VARIANT)
SPARE_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tical/$(SPARE_VARIANT)
SPARE_ROOT = $(PROJECT_ROOT)/build/spares/$(OUTLINE)
SPARE_START = $(PATCH_RESULTS)/6_final.def
SPARE_ROUTE = $(RELEASE_RESULTS)/$(if $(filter tical_narrow,$(OUTLINE)),narrow,base)
SPARE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SPARE_START_DB = $(PATCH_RESULTS)/6_final.odb
SPARE_ROUTE_INPUT = $(RELEASE_CHECKED)
SPARE_PATCH = --patch $(ECO_ROOT)/patch.json

# Spares of the 160 MHz grade
# The grade places the same groups in its own flow, after its ECO stage, from
# its own route and with no release to check the start against.
ifeq ($(GRADE),160)
SPARE_ROOT = $(GRADE_BUILD)/spares/$(OUTLINE)
SPARE_START = $(ECO_RESULTS)/6_final.def
SPARE_START_DB = $(ECO_RESULTS)/6_final.odb
SPARE_ROUTE = $(FLOW_RESULTS)
SPARE_ROUTE_INPUT = $(FLOW_RESULTS)/4_cts.odb
SPARE_PATCH =
endif

.PHONY: spares spare-start spare-plan spare-frozen

# Check the start against the release
spare-start:
	@found=$$(md5sum < $(SPARE_START) | cut -c1-32); \
	if [ "$$found" != "$(PATCH_MD5_$(OUTLINE))" ]; then \
	    echo "spares: FAIL $(OUTLINE) final DEF of release $(SPARE_RELEASE) has MD5 $$found, the release has $(PATCH_MD5_$(OUTLINE))"; \
	    exit 1; fi; \
	echo "spares: $(OUTLINE) final DEF equals release $(SPARE_RELEASE) (MD5 $$found)"

# Map the congestion of the release's global route
$(SPARE_ROOT)/congestion.json: $(SPARE_ROUTE_INPUT) $(call content_stamp,spare_congestion_$(OUTLINE),$(FLOW_DIR)/congestion.tcl $(FLOW_DIR)/routing_layers.tcl)
	mkdir -p $(SPARE_ROOT)
	cd $(PROJECT_ROOT) && CONGESTION_DB=$(SPARE_ROUTE)/4_cts.odb CONGESTION_SDC=$(SPARE_ROUTE)/4_cts.sdc \
	CONGESTION_LIBS="$(call corner_libs,slow_1p08V_125C)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$@ \
	$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/congestion.tcl \
	    > $(SPARE_ROOT)/congestion.log 2>&1 || { tail -20 $(SPARE_ROOT)/congestion.log; exit 1; }
	grep "^congestion:" $(SPARE_ROOT)/congestion.log

# Plan the groups
SPARE_SETTINGS = $(SPARE_PREFIX) $(SPARE_CELLS) $(SPARE_TIE) $(SPARE_REACH_UM) $(SPARE_ALLOWANCE_UM) \
                 $(SPARE_CONGESTION_LAYER) $(SPARE_CONGESTION_MARGIN_UM) $(SPARE_EAST_OF) $(SPARE_WIRE_RC)
$(SPARE_ROOT)/plan.tcl: $(SPARE_ROOT)/congestion.json $(SPARE_START) \
        $(call content_stamp,spare_plan_$(OUTLINE),$(PROJECT_ROOT)/scripts/spare_plan.py,$(SPARE_SETTINGS))
	$(if $(GRADE),,$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk spare-start OUTLINE=$(OUTLINE))
	cd $(PROJECT_ROOT) && python3 scripts/spare_plan.py --def $(SPARE_START) --lef $(SPARE_LEFS) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --congestion $< \
	    $(SPARE_PATCH) --cells $(SPARE_CELLS) --tie $(SPARE_TIE) --prefix $(SPARE_PREFIX) \
	    --reach $(SPARE_REACH_UM) --allowance $(SPARE_ALLOWANCE_UM) \
	    --congestion-layer $(SPARE_CONGESTION_LAYER) --congestion-margin $(SPARE_CONGESTION_MARGIN_UM) \
	    --east-of '$(SPARE_EAST_OF)' \
	    --wire-rc $(SPARE_WIRE_RC) --outline $(OUTLINE) --json $(SPARE_ROOT)/plan.json --tcl $@ \
	    > $(SPARE_ROOT)/plan.log || { cat $(SPARE_ROOT)/plan.log; exit 1; }
	cat $(SPARE_ROOT)/plan.log

spare-plan: $(SPARE_ROOT)/plan.tcl

# Place, tie and route the spares
# The spares work in a flow variant of their own on a copy of the patched
# final database, and the flow then reports and merges the GDS of that
# variant.
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_ROOT)/plan.tcl $(SPARE_START_DB) $(call content_stamp,spares_$(OUTLINE),$(FLOW_DIR)/spare_cells.tcl)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk flow-clean OUTLINE=$(OUTLINE) FLOW_VARIANT=$(SPARE_VARIANT)
	mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	cp $(SPARE_START_DB) $(SPARE_RESULTS)/eco_start.odb
	cp $(SPARE_START_DB:.odb=.sdc) $(SPARE_RESULTS)/eco_start.sdc
	cp $(SPARE_START_DB:.odb=.sdc) $(SPARE_RESULTS)/5_route.sdc
	cp $(SPARE_START_DB:.odb=.sdc) $(SPARE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/spare_cells.tcl \
	    RUN_LOG_NAME_STEM=spare_cells SPARE_PLAN=$(SPARE_ROOT)/plan.tcl
	test -s $@

spares: $(SPARE_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk spare-frozen OUTLINE=$(OUTLINE) \
	    SPARE_FROZEN=$(SPARE_ROOT)/frozen.toml
	@cmp -s $(SPARE_ROOT)/frozen.toml $(PROJECT_ROOT)/signoff/$(OUTLINE).spares.toml \
	    || { echo "spares: FAIL signoff/$(OUTLINE).spares.toml differs from this layout's; make spare-frozen OUTLINE=$(OUTLINE) writes it"; exit 1; }

# Write the frozen table and the size goal of release 1.2's sign-off
# Release 1.3 signs off its metal-only change, so this table is no longer
# included, and the spare-cell step holds its layout to it.
SPARE_FROZEN ?= $(PROJECT_ROOT)/signoff/$(OUTLINE).spares.toml
spare-frozen:
	cd $(PROJECT_ROOT) && python3 scripts/spare_frozen.py --report $(SPARE_RESULTS)/spare_cells.txt \
	    --plan $(SPARE_ROOT)/plan.json --outline $(OUTLINE) \
	    --start $(patsubst $(PROJECT_ROOT)/%,%,$(SPARE_START)) \
	    --release $(SPARE_RELEASE) --release-next $(SPARE_RELEASE_NEXT) --output $(SPARE_FROZEN)
