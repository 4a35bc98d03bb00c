# Hand-off views for chip integration
# The views are made from the layout that the sign-off judges. The flow
# extracts once, with typical rules, so each corner's parasitics are taken
# from the sign-off's extraction, and the check holds that run to this layout.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK ?= $(PROJECT_ROOT)/build/handoff_work
HANDOFF_LAYOUT ?= $(ECO_RESULTS)
SIGNOFF_RUN ?= $(PROJECT_ROOT)/build/signoff/full
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_INPUTS = $(addprefix $(HANDOFF_LAYOUT)/6_final.,odb gds def sdc) $(SIGNOFF_RUN)/report.json \
                 $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUN)/parasitics/$(corner).spef)

# The SRAMs' fast corner is characterized at -55 C.
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(firstword $(subst _, ,$(1)))).lib)

.PHONY: handoff handoff-collect handoff-abstract handoff-timing handoff-equivalence check-handoff

handoff:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-collect
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-abstract
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-timing
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk handoff-equivalence
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk check-handoff

# Collect the layout, constraints and parasitics
handoff-collect:
	@for input in $(HANDOFF_INPUTS); do \
	    [ -s $$input ] || { echo "handoff: FAIL missing $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_DIR)/tical.gds
	cp $(HANDOFF_LAYOUT)/6_final.sdc $(HANDOFF_DIR)/tical_func.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/tical_$$corner.spef; \
	done

# Write the abstract, the netlists and the shift constraints
handoff-abstract:
	cd $(PROJECT_ROOT) && HANDOFF_LIBS="$(call corner_libs,slow_1p08V_125C)" \
	HANDOFF_DB=$(HANDOFF_LAYOUT)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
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
handoff-equivalence:
	mkdir -p $(HANDOFF_DIR)/equivalence
	cd $(PROJECT_ROOT) && SLOW_STDCELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SRAM_SLOW_LIBS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" EQUIV_THREADS=$(FLOW_THREADS) \
	$(EQUIV_CMD) $(HANDOFF_WORK)/equivalence $(HANDOFF_DIR)/tical.v $(SYNTH_DIR)/stages $(SYNTH_SOURCES) \
	    > $(HANDOFF_DIR)/equivalence/verdict.log 2>&1; status=$$?; \
	cp $(HANDOFF_WORK)/equivalence/run.log $(HANDOFF_WORK)/equivalence/report.json $(HANDOFF_DIR)/equivalence/ 2>/dev/null; \
	cat $(HANDOFF_DIR)/equivalence/verdict.log; \
	exit $$status

# Check the views against the layout
check-handoff:
	cd $(PROJECT_ROOT) && python3 scripts/check_handoff.py --views $(HANDOFF_DIR) \
	    --def $(HANDOFF_LAYOUT)/6_final.def --signoff-report $(SIGNOFF_RUN)/report.json \
	    --corners $(HANDOFF_CORNERS) --synth-rtl $(SYNTH_DIR)/rtl --rtl $(RTL_FILES)
