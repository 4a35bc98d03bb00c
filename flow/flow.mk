# Synthesis and physical flow targets

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
include $(PROJECT_ROOT)/tools/tools.mk

# Outline
# The wide outline is built from the RTL. The narrow one is an ECO of the
# wide layout of the same grade, in a flow variant of its own.
OUTLINE ?= tical
ifeq ($(OUTLINE),tical_narrow)
FLOW_VARIANT = narrow
FLOW_CONFIG = $(PROJECT_ROOT)/flow/narrow_$(GRADE).mk
FLOW_CONFIG_FILES = $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/narrow.mk $(GRADE_CONFIG_FILES)
else
FLOW_VARIANT ?= base
FLOW_CONFIG = $(PROJECT_ROOT)/flow/config_$(GRADE).mk
FLOW_CONFIG_FILES = $(PROJECT_ROOT)/flow/config.mk $(GRADE_CONFIG_FILES)
endif
FLOW_THREADS ?= 8

# Speed grade
# Each grade is a build of its own from synthesis on, with its own settings
# and build folder. The 140 MHz grade is the default and its levels carry
# the outline's name. The levels of the 160 MHz grade (GRADE=160) have the
# grade appended.
GRADE ?= 140
ifeq ($(GRADE),140)
GRADE_SUFFIX =
else ifeq ($(GRADE),160)
GRADE_SUFFIX = _160
else
$(error GRADE is 140 or 160, not $(GRADE))
endif
include $(PROJECT_ROOT)/flow/grade_$(GRADE).mk
GRADE_BUILD = $(PROJECT_ROOT)/build/grade_$(GRADE)
GRADE_CONFIG_FILES = $(PROJECT_ROOT)/flow/grade_$(GRADE).mk $(FLOW_CONFIG)
SYNTH_DIR = $(GRADE_BUILD)/synth
FLOW_WORK = $(GRADE_BUILD)/flow
STAMP_DIR = $(GRADE_BUILD)/stamps
LEVEL = $(OUTLINE)$(GRADE_SUFFIX)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tical/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/tical/$(FLOW_VARIANT)
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
DESIGN_PARAMETERS ?=
FUNC_SDC = $(PROJECT_ROOT)/constraints/tical_func.sdc
SHIFT_SDC = $(PROJECT_ROOT)/constraints/tical_shift.sdc
COMMON_SDC = $(PROJECT_ROOT)/constraints/tical_common.sdc

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Run the stock flow on the team's settings
# The flow starts from the netlist that synthesis leaves in its results
# folder. Marking that netlist and its constraints as old stops the flow
# from running its own synthesis, and the synth target below refreshes
# its database whenever they change. The narrow outline starts from its
# own floorplan database in the same way. The team's scripts are marked
# old too, because the steps that use them are redone by content below.
ORFS = cd $(PROJECT_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc \
       $(if $(filter tical_narrow,$(OUTLINE)),-o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc) \
       $(addprefix -o ,$(wildcard $(PROJECT_ROOT)/flow/*.tcl $(PROJECT_ROOT)/flow/*.mk))

.PHONY: synth floorplan place cts route final eco check-placed equivalence check-floorplan \
        signoff-early layout-image pin-table flow-clean

# Synthesize the RTL at the slow corner
# Synthesis reads a copy of the sources, which the equivalence check of the
# same netlist reads again.
SYNTH_SOURCES = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

# Follow the sources by content
# content_stamp gives a file whose date moves only when the content of the
# listed files or the extra text changes, so a checkout that only touches
# dates redoes nothing.
content_stamp = $(shell mkdir -p $(STAMP_DIR) && digest=$$({ cat $(2); echo "$(3)"; } | sha1sum | cut -c1-40) && \
    { [ "$$(cat $(STAMP_DIR)/$(1) 2>/dev/null)" = "$$digest" ] || echo $$digest > $(STAMP_DIR)/$(1); } && \
    echo $(STAMP_DIR)/$(1))
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) $(PROJECT_ROOT)/tools/synth.tcl

SYNTH_STAMP ?= synth
$(SYNTH_DIR)/tical.v: $(call content_stamp,$(SYNTH_STAMP),$(SYNTH_INPUTS) $(PROJECT_ROOT)/constraints/tical_period.sdc,$(DESIGN_PARAMETERS) $(SYNTH_EFFORT) $(SYNTH_PERIOD_NS))
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	cd $(PROJECT_ROOT) && \
	DESIGN_NAME=tical SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SLOW_STDCELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SRAM_SLOW_LIBS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	SRAM_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	RTL_FILES="$(SYNTH_SOURCES)" DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" SDC_FILE=$(FUNC_SDC) \
	CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	tail -5 $(SYNTH_DIR)/synth.log

# Hand the netlist to the flow
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/tical.v
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC) $(COMMON_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(FUNC_SDC) $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(FLOW_RESULTS)/1_synth.odb

# Restart the flow at a step whose own scripts changed
# The flow follows its inputs by time, but not all of the team's hooks, so
# the database of a step whose scripts changed in content is removed and
# the steps after it follow.
FLOW_DIR = $(PROJECT_ROOT)/flow
STEP_SCRIPTS = \
	2_1_floorplan:$(FLOW_DIR)/config.mk,$(FLOW_DIR)/outline.tcl,$(FLOW_DIR)/tracks.tcl,$(FLOW_DIR)/routing_layers.tcl,$(FLOW_DIR)/pins.tcl,$(FLOW_DIR)/scan_replace.tcl,$(FLOW_CONFIG),$(FLOW_DIR)/grade_$(GRADE).mk \
	2_2_floorplan_macro:$(FLOW_DIR)/macros.tcl \
	2_3_floorplan_tapcell:$(FLOW_DIR)/keepout.tcl \
	2_4_floorplan_pdn:$(FLOW_DIR)/pdn.tcl \
	3_3_place_gp:$(FLOW_DIR)/scan_stitch.tcl \
	3_5_place_dp:$(FLOW_DIR)/place_repair.tcl,$(FLOW_CONFIG),$(FLOW_DIR)/grade_$(GRADE).mk \
	4_1_cts:$(FLOW_DIR)/cts_post.tcl,$(FLOW_CONFIG),$(FLOW_DIR)/grade_$(GRADE).mk \
	5_1_grt:$(FLOW_DIR)/routing_layers.tcl
# The floorplan, the placement's repair and the tree step also follow the
# grade's and the outline's settings, which hold the repair margin and the
# tree's slew aim: the floorplan step's timing repair and the timing-driven
# placement use the margin too. Without the floorplan's entry a build that
# changed only the margin kept its earlier placement up to the repair and
# differed from a clean build (run slew-bound-1.8).
define restart_changed_steps
	@mkdir -p $(FLOW_RESULTS)
	@for entry in $(STEP_SCRIPTS); do \
	    step=$${entry%%:*}; database=$(FLOW_RESULTS)/$$step.odb; stamp=$(FLOW_RESULTS)/$$step.inputs; \
	    digest=$$( { cat $$(echo $${entry#*:} | tr , ' '); [ $$step != 4_1_cts ] || echo "$(CTS_ARGS)$(CTS_STEP_SETTINGS)"; } | sha1sum | cut -c1-40); \
	    if [ -f $$database ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$digest" ]; then \
	        echo "flow: the scripts of $$step changed, redoing it"; rm -f $$database; \
	    fi; \
	    echo $$digest > $$stamp; \
	done
endef

ifeq ($(OUTLINE),tical_narrow)

# Start the narrow outline from the wide layout
# The start is the wide database after the scan chains are stitched and
# before any repair, and the pins, SRAMs and keep-out come from the wide
# final layout. A new floorplan removes every later stage of the variant,
# and the start is written as a DEF for the sign-off's frozen check.
WIDE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/base
WIDE_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/tical/base_eco
WIDE_RECORD = $(FLOW_WORK)/objects/ihp-sg13g2/tical/base/outline.tcl
NARROW_SCRIPTS = $(addprefix $(FLOW_DIR)/,narrow_floorplan.tcl narrow.mk config.mk tracks.tcl keepout.tcl pdn.tcl)
NARROW_INPUTS = $(WIDE_RESULTS)/3_3_place_gp.odb $(WIDE_RESULTS)/2_floorplan.sdc $(WIDE_FINAL)/6_final.def $(WIDE_RECORD) \
                $(call content_stamp,narrow_floorplan,$(NARROW_SCRIPTS))

$(WIDE_RESULTS)/3_3_place_gp.odb $(WIDE_RESULTS)/2_floorplan.sdc $(WIDE_FINAL)/6_final.def $(WIDE_RECORD):
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk eco OUTLINE=tical GRADE=$(GRADE)

$(FLOW_RESULTS)/2_floorplan.odb: $(NARROW_INPUTS)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk flow-clean OUTLINE=$(OUTLINE)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(WIDE_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/2_floorplan.sdc
	rm -f $(WIDE_RESULTS)/3_3_place_gp.odb.def
	$(ORFS) FLOW_VARIANT=base DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config_$(GRADE).mk 3_3_place_gp.odb.def
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/narrow_floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan \
	    NARROW_START_DB=$(WIDE_RESULTS)/3_3_place_gp.odb WIDE_FINAL_DEF=$(WIDE_FINAL)/6_final.def WIDE_RECORD=$(WIDE_RECORD)
	test -s $@

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

else

# Floorplan, SRAMs, pins, keep-out, power grid and scan flip-flops
floorplan: synth
	$(restart_changed_steps)
	$(ORFS) floorplan

endif

# Global placement, scan stitching, repair and detailed placement
place: floorplan
	$(restart_changed_steps)
	$(ORFS) place
	$(ORFS) 3_place.odb.def 3_place.odb.v

# Clock tree, with the constraints read again and timing repaired after it
cts: place
	$(restart_changed_steps)
	$(ORFS) cts

# Global routing with repair and antenna diodes, detailed routing and fill
route: cts
	$(restart_changed_steps)
	$(ORFS) route

# Extract, report and merge the GDS
final: route
	$(ORFS) finish

# Repair what the routed design still misses
# The ECO works on a copy of the final database in a flow variant of its
# own, so the routed stages stay as they are, and the flow then reports and
# merges the GDS of that variant.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/tical/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/tical/$(ECO_VARIANT)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/parasitics.tcl \
        $(call content_stamp,eco_$(OUTLINE),$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/parasitics.tcl $(FLOW_CONFIG) $(FLOW_DIR)/grade_$(GRADE).mk,)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco ECO_RESULTS_DIR=$(ECO_RESULTS)
	cp $(FLOW_LOGS)/eco.log $(ECO_LOGS)/eco.log

eco: final $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# Draw the final layouts for the documents
# The pictures are drawn by OpenROAD from the DEFs, since the router writes
# no pictures.
ifeq ($(GRADE),160)
LAYOUT_IMAGES = doc/layout_tical_160.png:1000:base_fill doc/layout_tical_narrow_160.png:1000:narrow_fill
else
LAYOUT_IMAGES = doc/layout.png:500:base_fill doc/layout_tical.png:1000:base_fill \
                doc/layout_tical_narrow.png:1000:narrow_fill
endif
layout-image:
	@cd $(PROJECT_ROOT) && for image in $(LAYOUT_IMAGES); do \
	    file=$${image%%:*}; rest=$${image#*:}; \
	    QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SPARE_PREFIX=$(SPARE_PREFIX) \
	    SRAM_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	    DEF_FILE=$(FLOW_WORK)/results/ihp-sg13g2/tical/$${rest#*:}/6_final.def \
	    IMAGE_FILE=$(PROJECT_ROOT)/$$file IMAGE_WIDTH=$${rest%%:*} \
	    openroad -gui -exit $(FLOW_DIR)/layout_image.tcl > $(FLOW_WORK)/layout_image.log 2>&1 \
	        || { tail -20 $(FLOW_WORK)/layout_image.log; exit 1; }; \
	    echo "layout-image: wrote $$file"; \
	done

# Write the pin table of both outlines for the integration notes
pin-table:
	cd $(PROJECT_ROOT) && python3 scripts/pin_table.py \
	    --wide $(FLOW_WORK)/results/ihp-sg13g2/tical/base_spare/6_final.def \
	    --narrow $(FLOW_WORK)/results/ihp-sg13g2/tical/narrow_spare/6_final.def --output doc/pins.rst

SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Check the placed design for open constraints, illegal macros and open supplies
check-placed: place
	cd $(PROJECT_ROOT) && RESULTS_DIR=$(FLOW_RESULTS) SDC_FILE=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIB_FILES="$(SLOW_LIBS)" $(OPENROAD_EXE) -exit $(PROJECT_ROOT)/flow/check_placed.tcl \
	    > $(FLOW_LOGS)/check_placed.log 2>&1; status=$$?; \
	grep -v "^read \|generated-by\|^\[INFO ODB" $(FLOW_LOGS)/check_placed.log; \
	if grep -q "STA-.*\(not found\|no valid objects\)" $(FLOW_LOGS)/check_placed.log; then \
	    echo "check_placed: FAIL a constraint matches nothing"; exit 1; fi; \
	exit $$status

# Prove the placed netlist equal to the RTL
equivalence: place
	cd $(PROJECT_ROOT) && SLOW_STDCELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SRAM_SLOW_LIBS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" EQUIV_THREADS=$(FLOW_THREADS) \
	$(EQUIV_CMD) $(GRADE_BUILD)/equivalence/$(FLOW_VARIANT) $(FLOW_RESULTS)/3_place.odb.v \
	    $(SYNTH_DIR)/stages $(SYNTH_SOURCES)

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	cd $(PROJECT_ROOT) && openroad -python -exit scripts/check_floorplan.py \
	    --def $(FLOW_RESULTS)/3_place.odb.def \
	    --record $(FLOW_WORK)/objects/ihp-sg13g2/tical/$(FLOW_VARIANT)/outline.tcl --config $(FLOW_CONFIG_FILES)

# Judge the constraints of every mode on the placed layout
signoff-early: place
	cd $(PROJECT_ROOT) && signoff run signoff/$(LEVEL).toml --early $(FLOW_RESULTS)/3_place.odb.def

flow-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/tical/$(FLOW_VARIANT) $(FLOW_LOGS) $(FLOW_REPORTS) \
	       $(FLOW_WORK)/objects/ihp-sg13g2/tical/$(FLOW_VARIANT)

include $(PROJECT_ROOT)/flow/spares.mk
include $(PROJECT_ROOT)/flow/fill.mk
include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/flow/reports.mk
include $(PROJECT_ROOT)/flow/grade.mk
include $(PROJECT_ROOT)/flow/eco_correlation.mk
