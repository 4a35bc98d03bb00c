# Layout reports for run records

LAYOUT_RESULTS ?= $(SPARE_RESULTS)
ROUTE_RESULTS ?= $(FLOW_RESULTS)
REPORT_SIGNOFF_RUN ?= $(PROJECT_ROOT)/build/signoff/$(LEVEL)
REPORT_DIR ?= $(GRADE_BUILD)/reports
REPORT_NAME ?= $(LEVEL)
REPORT_THREADS ?= 4
REPORT_WORK = $(REPORT_DIR)/$(REPORT_NAME)
REPORT_MODES = func shift
REPORT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: layout-report group-paths

# Time one mode at one corner, each in a session of its own
# The functional constraints time scan_en at mid-cycle, as in the flow
# (SCAN_ENABLE_FREE).
define report_paths
	cd $(PROJECT_ROOT) && REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_CHECK=$(3) SCAN_ENABLE_FREE=1 \
	REPORT_LIBS="$(call corner_libs,$(2))" REPORT_DB=$(LAYOUT_RESULTS)/6_final.odb \
	REPORT_SDC=$(PROJECT_ROOT)/constraints/tical_$(1).sdc REPORT_SPEF=$(REPORT_SIGNOFF_RUN)/parasitics/$(2).spef \
	REPORT_FILE=$(REPORT_WORK)/paths_$(1)_$(3).json \
	$(OPENROAD_EXE) -threads $(REPORT_THREADS) -exit $(FLOW_DIR)/layout_report.tcl \
	    > $(REPORT_WORK)/paths_$(1)_$(3).log 2>&1 || { tail -20 $(REPORT_WORK)/paths_$(1)_$(3).log; exit 1; }
	grep "^layout_report:" $(REPORT_WORK)/paths_$(1)_$(3).log

endef

# Report the worst paths, the congestion and their excerpt
# The router keeps the global route that a layout holds, so the congestion
# comes from a new route of the clock-tree stage (ROUTE_RESULTS), whose
# placement and tree the ECO stage and the spares keep.
layout-report:
	rm -rf $(REPORT_WORK)
	mkdir -p $(REPORT_WORK)
	$(foreach mode,$(REPORT_MODES),$(call report_paths,$(mode),slow_1p08V_125C,setup)$(call report_paths,$(mode),fast_1p32V_m40C,hold))
	cd $(PROJECT_ROOT) && CONGESTION_DB=$(ROUTE_RESULTS)/4_cts.odb CONGESTION_SDC=$(ROUTE_RESULTS)/4_cts.sdc \
	CONGESTION_LIBS="$(call corner_libs,slow_1p08V_125C)" PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT_FILE=$(REPORT_WORK)/congestion.json \
	$(OPENROAD_EXE) -threads $(REPORT_THREADS) -exit $(FLOW_DIR)/congestion.tcl \
	    > $(REPORT_WORK)/congestion.log 2>&1 || { tail -20 $(REPORT_WORK)/congestion.log; exit 1; }
	grep "^congestion:" $(REPORT_WORK)/congestion.log
	cd $(PROJECT_ROOT) && $(REPORT_PYTHON) scripts/layout_excerpt.py \
	    --paths $(foreach mode,$(REPORT_MODES),$(REPORT_WORK)/paths_$(mode)_setup.json $(REPORT_WORK)/paths_$(mode)_hold.json) \
	    --congestion $(REPORT_WORK)/congestion.json --layout-name $(notdir $(LAYOUT_RESULTS)) \
	    --route-name $(notdir $(ROUTE_RESULTS)) --out $(REPORT_DIR)/$(REPORT_NAME).rst

# Report the worst path of each unit group at placement or on the final layout
# The final layout is timed with the sign-off's slow-corner parasitics.
GROUP_STAGE ?= final
GROUP_DB_place = $(FLOW_RESULTS)/3_place.odb
GROUP_DB_final = $(LAYOUT_RESULTS)/6_final.odb
GROUP_SPEF_final = $(REPORT_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
group-paths:
	mkdir -p $(REPORT_WORK)
	cd $(PROJECT_ROOT) && GROUP_DB=$(GROUP_DB_$(GROUP_STAGE)) GROUP_SPEF=$(GROUP_SPEF_$(GROUP_STAGE)) \
	GROUP_TREE_BUILT=$(if $(filter final,$(GROUP_STAGE)),1,0) GROUP_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	GROUP_LIBS="$(call corner_libs,slow_1p08V_125C)" GROUP_REPORT=$(REPORT_WORK)/group_paths_$(GROUP_STAGE).txt \
	$(OPENROAD_EXE) -threads $(REPORT_THREADS) -exit $(FLOW_DIR)/group_paths.tcl \
	    > $(REPORT_WORK)/group_paths_$(GROUP_STAGE).log 2>&1 || { tail -20 $(REPORT_WORK)/group_paths_$(GROUP_STAGE).log; exit 1; }
	grep "^group_paths:" $(REPORT_WORK)/group_paths_$(GROUP_STAGE).log | grep -v "path of"
