# Spare cells in the layouts of both grades

include $(PROJECT_ROOT)/flow/spare_settings.mk

# Start and route of the groups
# The groups are placed on the final layout of the ECO stage, away from the
# gcells that the outline's own global route overfilled.
SPARE_VARIANT = $(if $(filter tical_narrow,$(OUTLINE)),narrow,base)_spare
SPARE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/$(SPARE_VARIANT)
SPARE_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tical/$(SPARE_VARIANT)
SPARE_ROOT = $(GRADE_BUILD)/spares/$(OUTLINE)
SPARE_START = $(ECO_RESULTS)/6_final.def
SPARE_START_DB = $(ECO_RESULTS)/6_final.odb
SPARE_ROUTE = $(FLOW_RESULTS)
SPARE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: spare-plan

# Map the congestion of the outline's global route
$(SPARE_ROOT)/congestion.json: $(SPARE_ROUTE)/4_cts.odb $(call content_stamp,spare_congestion_$(OUTLINE),$(FLOW_DIR)/congestion.tcl $(FLOW_DIR)/routing_layers.tcl)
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
	cd $(PROJECT_ROOT) && python3 scripts/spare_plan.py --def $(SPARE_START) --lef $(SPARE_LEFS) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --congestion $< \
	    --cells $(SPARE_CELLS) --tie $(SPARE_TIE) --prefix $(SPARE_PREFIX) \
	    --reach $(SPARE_REACH_UM) --allowance $(SPARE_ALLOWANCE_UM) \
	    --congestion-layer $(SPARE_CONGESTION_LAYER) --congestion-margin $(SPARE_CONGESTION_MARGIN_UM) \
	    --east-of '$(SPARE_EAST_OF)' \
	    --wire-rc $(SPARE_WIRE_RC) --outline $(OUTLINE) --json $(SPARE_ROOT)/plan.json --tcl $@ \
	    > $(SPARE_ROOT)/plan.log || { cat $(SPARE_ROOT)/plan.log; exit 1; }
	cat $(SPARE_ROOT)/plan.log

spare-plan: $(SPARE_ROOT)/plan.tcl

# Place, tie and route the spares
# The spares work in a flow variant of their own on a copy of the ECO
# stage's final database, and the flow then reports and merges the GDS of
# that variant.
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
