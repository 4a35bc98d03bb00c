# Hand-off views for chip integration

# Speed grade
# `make -f flow/flow.mk handoff` writes tical and tical_narrow to
# build/grade_140/handoff from the filled layouts of the 140 MHz grade, and
# GRADE=160 writes tical_160 and tical_narrow_160 to build/grade_160/handoff.
# No spare is used, so the list marks none, and each grade's own synthesis is
# the equivalence reference.
HANDOFF_ROOT ?= $(GRADE_BUILD)/handoff
HANDOFF_WORK_ROOT ?= $(GRADE_BUILD)/handoff_work
HANDOFF_OUTLINES = tical tical_narrow
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Take each outline's views from the filled layout that its own sign-off judged
# The sign-off's extraction leaves the metal fill out, so each corner's
# parasitics come from the project's own extraction with the fill, and the
# check holds the sign-off run to this layout.
HANDOFF_LAYOUT_tical ?= $(FLOW_WORK)/results/ihp-sg13g2/tical/base_fill
SIGNOFF_RUN_tical ?= $(PROJECT_ROOT)/build/signoff/tical$(GRADE_SUFFIX)
HANDOFF_LAYOUT_tical_narrow ?= $(FLOW_WORK)/results/ihp-sg13g2/tical/narrow_fill
SIGNOFF_RUN_tical_narrow ?= $(PROJECT_ROOT)/build/signoff/tical_narrow$(GRADE_SUFFIX)
HANDOFF_PARASITICS = $(GRADE_BUILD)/fill_analysis/$(HANDOFF_OUTLINE)$(GRADE_SUFFIX)/fill/parasitics
HANDOFF_SYNTH_DIR ?= $(SYNTH_DIR)
HANDOFF_SPARE_RECORD ?=

# Hold the grade's constraints to its clk period
# The constraints fall back to their own period when CLK_PERIOD_NS is empty,
# so a step that read them without it leaves 140 MHz figures in the views.
DEFAULT_PERIOD_NS = $(shell sed -n 's/^set clk_period *//p' $(PROJECT_ROOT)/constraints/tical_period.sdc)
HANDOFF_PERIOD_CHECK = --clk-period $(CLK_PERIOD_NS) --default-period $(DEFAULT_PERIOD_NS)

# Take the die and the keep-out from each outline's flow settings
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_DIR)/$(2))
FLOORPLAN_KEEPOUT_SIZE ?= $(call flow_setting,FLOORPLAN_KEEPOUT_SIZE,config.mk)
HANDOFF_DIE_tical ?= $(call flow_setting,FLOORPLAN_DIE_SIZE,config.mk)
HANDOFF_DIE_tical_narrow ?= $(call flow_setting,FLOORPLAN_DIE_SIZE,narrow.mk)

# Open the keep-out of the abstract below Metal5
# The fuse bank that chip integration places there routes up to Metal4.
KEEPOUT_OPEN_BELOW = Metal5

# The outline that the step targets work on
# Its folder is named after the level, the outline with the grade appended.
HANDOFF_OUTLINE ?= tical
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_OUTLINE)$(GRADE_SUFFIX)
HANDOFF_WORK = $(HANDOFF_WORK_ROOT)/$(HANDOFF_OUTLINE)$(GRADE_SUFFIX)
HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_$(HANDOFF_OUTLINE))
SIGNOFF_RUN = $(SIGNOFF_RUN_$(HANDOFF_OUTLINE))
HANDOFF_INPUTS = $(addprefix $(HANDOFF_LAYOUT)/6_final.,odb def sdc) $(HANDOFF_LAYOUT)/6_final_fill.gds \
                 $(HANDOFF_LAYOUT)/fill_nets.txt \
                 $(SIGNOFF_RUN)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef)

# The SRAMs' fast corner is characterized at -55 C.
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(firstword $(subst _, ,$(1)))).lib)

HANDOFF_TARGETS = $(addprefix handoff-,$(HANDOFF_OUTLINES))

.PHONY: handoff $(HANDOFF_TARGETS) handoff-collect handoff-abstract handoff-timing handoff-equivalence \
        check-handoff handoff-model-check handoff-clocks handoff-compare abstract-records

# Make the wide outline's views first
# The narrow outline's check compares its pins with the wide abstract.
# Both outlines are made before the target fails.
handoff:
	rm -rf $(HANDOFF_ROOT) $(HANDOFF_WORK_ROOT)
	@status=0; \
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-tical || status=1; \
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-tical_narrow || status=1; \
	exit $$status

$(HANDOFF_TARGETS): handoff-%:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-collect HANDOFF_OUTLINE=$*
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-abstract HANDOFF_OUTLINE=$*
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-timing HANDOFF_OUTLINE=$*
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-equivalence HANDOFF_OUTLINE=$*
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk check-handoff HANDOFF_OUTLINE=$*
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-model-check HANDOFF_OUTLINE=$*
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-clocks HANDOFF_OUTLINE=$*

# Collect the layout, constraints, parasitics, fill net list and spare-cell list
# The own extraction with the fill is brought up to date with the layout
# first.
handoff-collect:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/fill_analysis.mk fill-parasitics \
	    GRADE=$(GRADE) OUTLINE=$(HANDOFF_OUTLINE) FILLED=1 ANALYSIS_THREADS=$(FLOW_THREADS)
	@[ -n "$(HANDOFF_LAYOUT)" ] && [ -n "$(SIGNOFF_RUN)" ] \
	    || { echo "handoff: FAIL no layout or sign-off run for the outline $(HANDOFF_OUTLINE)"; exit 1; }
	@for input in $(HANDOFF_INPUTS); do \
	    [ -s $$input ] || { echo "handoff: FAIL missing $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_LAYOUT)/6_final_fill.gds $(HANDOFF_DIR)/tical.gds
	cp $(HANDOFF_LAYOUT)/6_final.sdc $(HANDOFF_DIR)/tical_func.sdc
	cp $(HANDOFF_LAYOUT)/fill_nets.txt $(HANDOFF_DIR)/tical_fill_nets.txt
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/tical_$$corner.spef; \
	done
	cd $(PROJECT_ROOT) && python3 scripts/spare_list.py --def $(HANDOFF_LAYOUT)/6_final.def \
	    --prefix $(SPARE_PREFIX) --output $(HANDOFF_DIR)/tical_spares.csv $(HANDOFF_SPARE_RECORD)

# Write the abstract, the netlists and the shift constraints
# The shift constraints take the crossing bounds from CLK_PERIOD_NS.
handoff-abstract:
	cd $(PROJECT_ROOT) && CLK_PERIOD_NS=$(CLK_PERIOD_NS) HANDOFF_LIBS="$(call corner_libs,slow_1p08V_125C)" \
	HANDOFF_DB=$(HANDOFF_LAYOUT)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_KEEPOUT="$(FLOORPLAN_KEEPOUT_SIZE)" KEEPOUT_OPEN_BELOW=$(KEEPOUT_OPEN_BELOW) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/tical_slow_1p08V_125C.spef SHIFT_SDC=$(SHIFT_SDC) \
	$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep "^abstract:" $(HANDOFF_WORK)/abstract.log

# Write one timing model per corner, each in a session of its own
# The driving cell names the slow library and would be counted into every arc
# from an input, so the models are written from constraints without it.
define write_timing_model
	cd $(PROJECT_ROOT) && HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call corner_libs,$(1))" \
	HANDOFF_DB=$(HANDOFF_LAYOUT)/6_final.odb HANDOFF_SDC=$(HANDOFF_WORK)/tical_model.sdc \
	HANDOFF_SPEF=$(HANDOFF_DIR)/tical_$(1).spef HANDOFF_MODEL=$(HANDOFF_DIR)/tical_$(1).lib \
	$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/timing_model.tcl \
	    > $(HANDOFF_WORK)/timing_model_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_model_$(1).log; exit 1; }
	grep "^timing_model:" $(HANDOFF_WORK)/timing_model_$(1).log

endef

handoff-timing:
	grep -v "^set_driving_cell" $(HANDOFF_DIR)/tical_func.sdc > $(HANDOFF_WORK)/tical_model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call write_timing_model,$(corner)))

# Prove the hand-off netlist equal to the RTL that synthesis read
# The checker takes no supply pins on the cells, so only tical.v is proved.
# The check then holds tical.pg.v to it connection by connection, and the
# netlist's hash ties the verdict to the view.
handoff-equivalence:
	mkdir -p $(HANDOFF_DIR)/equivalence
	cd $(HANDOFF_DIR) && sha256sum tical.v > equivalence/netlist.sha256
	cd $(PROJECT_ROOT) && SLOW_STDCELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SRAM_SLOW_LIBS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" EQUIV_THREADS=$(FLOW_THREADS) \
	$(EQUIV_CMD) $(HANDOFF_WORK)/equivalence $(HANDOFF_DIR)/tical.v $(HANDOFF_SYNTH_DIR)/stages \
	    $(addprefix $(HANDOFF_SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	    > $(HANDOFF_DIR)/equivalence/verdict.log 2>&1; status=$$?; \
	cp $(HANDOFF_WORK)/equivalence/run.log $(HANDOFF_WORK)/equivalence/report.json $(HANDOFF_DIR)/equivalence/ 2>/dev/null; \
	cat $(HANDOFF_DIR)/equivalence/verdict.log; \
	exit $$status

# Check the views against the layout and the outline
check-handoff:
	cd $(PROJECT_ROOT) && python3 scripts/check_handoff.py --views $(HANDOFF_DIR) \
	    --def $(HANDOFF_LAYOUT)/6_final.def --signoff-report $(SIGNOFF_RUN)/report.json \
	    --outline $(HANDOFF_DIE_$(HANDOFF_OUTLINE)) --keepout $(FLOORPLAN_KEEPOUT_SIZE) \
	    --open-below $(KEEPOUT_OPEN_BELOW) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map \
	    --cell-lefs $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	    $(if $(filter tical_narrow,$(HANDOFF_OUTLINE)),--wide-lef $(HANDOFF_ROOT)/tical$(GRADE_SUFFIX)/tical.lef \
	        --east-strip $(call flow_setting,FLOORPLAN_STRIP,narrow.mk)) $(HANDOFF_PERIOD_CHECK) \
	    --spare-prefix $(SPARE_PREFIX) --corners $(HANDOFF_CORNERS) --synth-rtl $(HANDOFF_SYNTH_DIR)/rtl --rtl $(RTL_FILES)

# Time the ports of the routed layout, one corner a session
# OpenROAD reads the final DEF, since it cannot read the router's database.
# A warning from the timer fails the step, because an unmatched constraint or
# parasitic would change the figures that the models are held to.
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
define time_ports
	cd $(PROJECT_ROOT) && HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call corner_libs,$(1))" HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	HANDOFF_DEF=$(HANDOFF_LAYOUT)/6_final.def HANDOFF_SDC=$(HANDOFF_WORK)/tical_model.sdc \
	HANDOFF_SPEF=$(HANDOFF_DIR)/tical_$(1).spef PORT_TIMING=$(HANDOFF_WORK)/port_timing_$(1).txt \
	openroad -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/port_timing.tcl > $(HANDOFF_WORK)/port_timing_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/port_timing_$(1).log; exit 1; }
	grep "^port_timing:" $(HANDOFF_WORK)/port_timing_$(1).log
	@if grep "WARNING\|ERROR" $(HANDOFF_WORK)/port_timing_$(1).log; then \
	    echo "handoff-model-check: FAIL the timer warned at $(1)"; exit 1; fi

endef

# Compare each timing model with the timing of the block itself
handoff-model-check:
	rm -f $(HANDOFF_WORK)/port_timing_*
	$(foreach corner,$(HANDOFF_CORNERS),$(call time_ports,$(corner)))
	cd $(PROJECT_ROOT) && python3 scripts/compare_timing_model.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	    --corners $(HANDOFF_CORNERS) --table $(HANDOFF_WORK)/model_check.csv

# Measure the clock arrivals and the handshake crossings at the slow and fast corners
# The layout is timed with the parasitics of the views, one corner a session,
# and the integration notes take their clock figures from these reports.
CLOCK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
define report_clocks
	cd $(PROJECT_ROOT) && CLK_PERIOD_NS=$(CLK_PERIOD_NS) SCAN_ENABLE_FREE=1 CLOCK_CORNER=$(1) \
	CLOCK_LIBS="$(call corner_libs,$(1))" CLOCK_DB=$(HANDOFF_LAYOUT)/6_final.odb CLOCK_SDC=$(FUNC_SDC) \
	CLOCK_SPEF=$(HANDOFF_DIR)/tical_$(1).spef CLOCK_REPORT=$(HANDOFF_WORK)/clocks_$(1).txt \
	$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/clock_report.tcl > $(HANDOFF_WORK)/clocks_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/clocks_$(1).log; exit 1; }
	grep "^clock_report:" $(HANDOFF_WORK)/clocks_$(1).log

endef

handoff-clocks:
	rm -f $(HANDOFF_WORK)/clocks_*
	$(foreach corner,$(CLOCK_CORNERS),$(call report_clocks,$(corner)))

# Compare the abstract of both outlines with release 1.4
# Each record keeps the die, the pins and the abstract of one level of
# release 1.4. A size, pin or obstruction that differs breaks the top's
# integration and fails, while the views' antenna data are listed. Both
# outlines are compared before the target fails.
HANDOFF_RECORDS ?= $(RECORD_DIR)

handoff-compare:
	@status=0; for outline in $(HANDOFF_OUTLINES); do \
	    level=$${outline}$(GRADE_SUFFIX); \
	    echo "handoff-compare: $$level against $(HANDOFF_RECORDS)/$$level.txt"; \
	    python3 $(PROJECT_ROOT)/scripts/compare_views.py --record $(HANDOFF_RECORDS)/$$level.txt \
	        --current $(HANDOFF_ROOT)/$$level || status=1; \
	done; exit $$status

# Write the records of release 1.4 from a complete build of that release
# The records are committed. The 140 MHz layouts of release 1.4 are those of
# release 1.3, after its metal-only change.
RECORD_RELEASE = 1.4
RECORD_COMMIT = 3b6288e
RECORD_DIR = $(PROJECT_ROOT)/records/release-$(RECORD_RELEASE)
RECORD_RESULTS = flow/results/ihp-sg13g2/tical
RECORD_SOURCES = tical:$(RECORD_RESULTS)/base_metal:handoff/tical \
    tical_narrow:$(RECORD_RESULTS)/narrow_metal:handoff/tical_narrow \
    tical_160:grade_160/$(RECORD_RESULTS)/base_spare:grade_160/handoff/tical_160 \
    tical_narrow_160:grade_160/$(RECORD_RESULTS)/narrow_spare:grade_160/handoff/tical_narrow_160

abstract-records:
	@[ -d "$(RECORD_BUILD)" ] \
	    || { echo "abstract-records: FAIL set RECORD_BUILD to the build folder of release $(RECORD_RELEASE)"; exit 1; }
	@for source in $(RECORD_SOURCES); do \
	    level=$${source%%:*}; rest=$${source#*:}; layout=$${rest%%:*}; views=$${rest#*:}; \
	    python3 $(PROJECT_ROOT)/scripts/abstract_record.py --level $$level --release $(RECORD_RELEASE) \
	        --commit $(RECORD_COMMIT) --build $(RECORD_BUILD) --def $(RECORD_BUILD)/$$layout/6_final.def \
	        --lef $(RECORD_BUILD)/$$views/tical.lef --output $(RECORD_DIR)/$$level.txt || exit 1; \
	done
