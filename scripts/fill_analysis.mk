# Extraction, timing and power with metal fill

ANALYSIS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
ANALYSIS_OPENROAD ?= openroad
ANALYSIS_PYTHON ?= python3
ANALYSIS_THREADS ?= 4
ANALYSIS_JOBS ?= 4

# Level and layout
# FILLED=1 takes the filled layout of the grade and outline, FILLED=0 the
# spare-cell layout that the fill starts from.
GRADE ?= 140
OUTLINE ?= tical
FILLED ?= 1
ifeq ($(GRADE),140)
ANALYSIS_GRADE_SUFFIX =
else ifeq ($(GRADE),160)
ANALYSIS_GRADE_SUFFIX = _160
else
$(error GRADE is 140 or 160, not $(GRADE))
endif
ifeq ($(OUTLINE),tical)
ANALYSIS_VARIANT = base
else ifeq ($(OUTLINE),tical_narrow)
ANALYSIS_VARIANT = narrow
else
$(error OUTLINE is tical or tical_narrow, not $(OUTLINE))
endif
ifeq ($(FILLED),1)
ANALYSIS_STAGE = fill
ANALYSIS_STATE = with fill
else ifeq ($(FILLED),0)
ANALYSIS_STAGE = spare
ANALYSIS_STATE = without fill
else
$(error FILLED is 1 or 0, not $(FILLED))
endif
ANALYSIS_LEVEL = $(OUTLINE)$(ANALYSIS_GRADE_SUFFIX)
ANALYSIS_BUILD = $(PROJECT_ROOT)/build
ANALYSIS_RESULTS = $(ANALYSIS_BUILD)/grade_$(GRADE)/flow/results/ihp-sg13g2/tical/$(ANALYSIS_VARIANT)_$(ANALYSIS_STAGE)
ANALYSIS_LAYOUT = $(ANALYSIS_RESULTS)/6_final.def
ANALYSIS_NETLIST = $(ANALYSIS_RESULTS)/6_final.v
ANALYSIS_ROOT = $(PROJECT_ROOT)/build/grade_$(GRADE)/fill_analysis
ANALYSIS_WORK = $(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/$(ANALYSIS_STAGE)
ANALYSIS_SIGNOFF = $(PROJECT_ROOT)/build/signoff/$(ANALYSIS_LEVEL)

# Corners and modes
# The grade's clk period is the one that its sign-off settings give the
# constraints. The 140 MHz grade gives none and keeps the constraints' own.
ANALYSIS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ANALYSIS_MODES = func shift
ANALYSIS_GRADE_SETTINGS = $(PROJECT_ROOT)/signoff/grade_$(GRADE).toml
ifeq ($(wildcard $(ANALYSIS_GRADE_SETTINGS)),)
$(error missing $(ANALYSIS_GRADE_SETTINGS))
endif
ANALYSIS_PERIOD := $(shell sed -n 's/.*CLK_PERIOD_NS *= *"\([0-9.]*\)".*/\1/p' $(ANALYSIS_GRADE_SETTINGS) | sort -u)
ifneq ($(words $(ANALYSIS_PERIOD)),$(filter 0 1,$(words $(ANALYSIS_PERIOD))))
$(error $(ANALYSIS_GRADE_SETTINGS) gives the modes different periods: $(ANALYSIS_PERIOD))
endif
ANALYSIS_SPEFS = $(foreach corner,$(ANALYSIS_CORNERS),$(ANALYSIS_WORK)/parasitics/$(corner).spef)
ANALYSIS_TIMING = $(foreach mode,$(ANALYSIS_MODES),$(foreach corner,$(ANALYSIS_CORNERS),$(ANALYSIS_WORK)/timing/$(mode)_$(corner).txt))
ANALYSIS_POWER = $(ANALYSIS_WORK)/power/power.txt
ANALYSIS_SDC_FILES = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
ANALYSIS_RUN = cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) CLK_PERIOD_NS=$(ANALYSIS_PERIOD)

.PHONY: fill-parasitics fill-timing fill-power fill-analysis fill-validate fill-net fill-cost fill-cost-timing

fill-parasitics: $(ANALYSIS_SPEFS)
fill-timing: $(ANALYSIS_TIMING)
fill-power: $(ANALYSIS_POWER)

# Extract the layout at every corner
# The extractor reports how many wires it took. With fill that count must
# exceed the number of fill shapes, or the fill was not seen.
$(ANALYSIS_SPEFS) &: $(ANALYSIS_LAYOUT) $(PROJECT_ROOT)/scripts/fill_parasitics.tcl
	@echo "fill-parasitics: extracting $(ANALYSIS_LEVEL) $(ANALYSIS_STATE) from $<"
	@mkdir -p $(ANALYSIS_WORK)/parasitics
	@start=$$(date +%s); log=$(ANALYSIS_WORK)/parasitics/extract.log; \
	$(ANALYSIS_RUN) FILL_LAYOUT=$< FILL_OUT=$(ANALYSIS_WORK)/parasitics FILL_SHAPES=$(FILLED) \
	    $(ANALYSIS_OPENROAD) -no_splash -no_init -threads $(ANALYSIS_THREADS) -exit scripts/fill_parasitics.tcl > $$log 2>&1 \
	    || { tail -20 $$log; rm -f $(ANALYSIS_SPEFS); echo "fill-parasitics: FAIL, see $$log"; exit 1; }; \
	wires=$$(sed -n 's/.*RCX-0442\] 100% of \([0-9]*\) wires extracted.*/\1/p' $$log); \
	fills=$$(sed -n 's/^fill_parasitics: \([0-9]*\) fill shapes added to VSS$$/\1/p' $$log); \
	if [ -z "$$wires" ] || { [ $(FILLED) = 1 ] && { [ -z "$$fills" ] || [ $$wires -le $$fills ]; }; }; then \
	    rm -f $(ANALYSIS_SPEFS); echo "fill-parasitics: FAIL the extractor took '$$wires' wires with '$$fills' fill shapes, see $$log"; exit 1; \
	fi; \
	echo "fill-parasitics: $(ANALYSIS_LEVEL) $(ANALYSIS_STATE), $$wires wires extracted$${fills:+, $$fills of them fill}, $$(( $$(date +%s) - start )) s"

# Time each mode at each corner
$(ANALYSIS_WORK)/timing/%.txt: $(ANALYSIS_SPEFS) $(ANALYSIS_NETLIST) $(ANALYSIS_SDC_FILES) $(PROJECT_ROOT)/scripts/fill_timing.tcl
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	echo "fill-timing: $(ANALYSIS_LEVEL) $(ANALYSIS_STATE), $$mode mode at $$corner"; \
	mkdir -p $(@D); start=$$(date +%s); log=$(@D)/$*.log; \
	$(ANALYSIS_RUN) FILL_NETLIST=$(ANALYSIS_NETLIST) FILL_SPEF=$(ANALYSIS_WORK)/parasitics/$$corner.spef \
	    FILL_CORNER=$$corner FILL_MODE=$$mode FILL_SDC=constraints/tical_$$mode.sdc FILL_OUT=$(@D) \
	    $(ANALYSIS_OPENROAD) -no_splash -no_init -threads 1 -exit scripts/fill_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; rm -f $@; echo "fill-timing: FAIL, see $$log"; exit 1; }; \
	grep -h "^fill_timing: .* slack" $$log | sed 's/^fill_timing/fill-timing/'; \
	echo "fill-timing: $(ANALYSIS_LEVEL) $(ANALYSIS_STATE), $$mode mode at $$corner took $$(( $$(date +%s) - start )) s"

# Find the typical power of the workload
# The fill leaves the netlist as it is, so the activity that the sign-off
# found for the netlist applies with and without fill. Once the netlist has
# moved on from the one signed off, some pins have no activity and the step
# fails.
$(ANALYSIS_POWER): $(ANALYSIS_SPEFS) $(ANALYSIS_NETLIST) $(ANALYSIS_SIGNOFF)/activity/activity.tcl $(ANALYSIS_SDC_FILES) \
               $(PROJECT_ROOT)/scripts/fill_power.tcl
	@echo "fill-power: $(ANALYSIS_LEVEL) $(ANALYSIS_STATE)"
	@mkdir -p $(@D)
	@start=$$(date +%s); log=$(@D)/power.log; \
	$(ANALYSIS_RUN) FILL_NETLIST=$(ANALYSIS_NETLIST) FILL_SPEF=$(ANALYSIS_WORK)/parasitics/typ_1p20V_25C.spef \
	    FILL_ACTIVITY=$(ANALYSIS_SIGNOFF)/activity/activity.tcl FILL_SDC=constraints/tical_func.sdc FILL_OUT=$(@D) \
	    $(ANALYSIS_OPENROAD) -no_splash -no_init -threads 1 -exit scripts/fill_power.tcl > $$log 2>&1 \
	    || { tail -20 $$log; rm -f $@; echo "fill-power: FAIL, see $$log"; exit 1; }; \
	grep -h "^fill_power: .* mW$$" $$log | sed 's/^fill_power/fill-power/'; \
	echo "fill-power: $(ANALYSIS_LEVEL) $(ANALYSIS_STATE) took $$(( $$(date +%s) - start )) s"

# Hold the fill's cost to its budget
# Each endpoint whose setup slack with fill lies within COST_WINDOW (ns) of
# the worst may lose at most COST_ENDPOINT_BUDGET to the fill, and the worst
# slack at most COST_WORST_BUDGET, in the functional mode at the slow corner.
# A miss is reported as open, and passes, while signoff/pending holds the
# row fill-cost, and that row must go once every cost is within budget.
COST_MODES = func
COST_CORNER = slow_1p08V_125C
COST_WINDOW = 0.3
COST_WORST_BUDGET = 0.05
COST_ENDPOINT_BUDGET = 0.10
COST_FILLED_WORK = $(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/fill
COST_UNFILLED_WORK = $(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/spare

fill-cost-timing: $(foreach mode,$(COST_MODES),$(ANALYSIS_WORK)/timing/$(mode)_$(COST_CORNER).txt)

fill-cost:
	@for filled in 1 0; do \
	    $(MAKE) --no-print-directory -f $(ANALYSIS_MAKEFILE) -j $(ANALYSIS_JOBS) fill-cost-timing \
	        GRADE=$(GRADE) OUTLINE=$(OUTLINE) FILLED=$$filled || exit 1; \
	done
	@$(ANALYSIS_PYTHON) $(PROJECT_ROOT)/scripts/fill_compare.py cost $(COST_FILLED_WORK) $(COST_UNFILLED_WORK) \
	    --level $(ANALYSIS_LEVEL) $(addprefix --mode ,$(COST_MODES)) --corner $(COST_CORNER) --window $(COST_WINDOW) \
	    --worst-budget $(COST_WORST_BUDGET) --endpoint-budget $(COST_ENDPOINT_BUDGET) \
	    --pending $(PROJECT_ROOT)/signoff/pending --key fill-cost

# Hold the clock network power with fill to each layout's stated figure
# The figures are those that the specification's power targets set (release
# 1.6's clock network with fill, plus 0.1 mW in the 140 MHz layouts) and,
# for tical_narrow_160, release 1.8's 4.381 mW, which release 1.10 made its
# target. The clock network is every cell that drives a clock, with the
# workload's activity at the typical corner (fill-power).
CLOCK_TARGET_tical = 4.851
CLOCK_TARGET_tical_narrow = 4.196
CLOCK_TARGET_tical_160 = 5.082
CLOCK_TARGET_tical_narrow_160 = 4.381

.PHONY: fill-clock
fill-clock: $(COST_FILLED_WORK)/power/power.txt
	@[ -n "$(CLOCK_TARGET_$(ANALYSIS_LEVEL))" ] || { echo "fill-clock: FAIL no stated figure for $(ANALYSIS_LEVEL)"; exit 1; }
	@$(ANALYSIS_PYTHON) $(PROJECT_ROOT)/scripts/fill_compare.py clock $(COST_FILLED_WORK) --level $(ANALYSIS_LEVEL) \
	    --target $(CLOCK_TARGET_$(ANALYSIS_LEVEL))

# Analyse both outlines of the grade with and without fill
# The levels run one after another, each on at most ANALYSIS_JOBS sessions.
# A level that fails leaves its figures out of the table, and the target
# fails after the table.
fill-analysis:
	@failed=0; \
	for outline in tical tical_narrow; do \
	    for filled in 1 0; do \
	        $(MAKE) --no-print-directory -f $(ANALYSIS_MAKEFILE) -j $(ANALYSIS_JOBS) -k fill-timing fill-power \
	            GRADE=$(GRADE) OUTLINE=$$outline FILLED=$$filled || failed=$$((failed + 1)); \
	    done; \
	done; \
	echo "fill-analysis: grade $(GRADE), with and without fill"; \
	$(ANALYSIS_PYTHON) $(PROJECT_ROOT)/scripts/fill_compare.py table $(ANALYSIS_ROOT) \
	    tical$(ANALYSIS_GRADE_SUFFIX) tical_narrow$(ANALYSIS_GRADE_SUFFIX) || failed=$$((failed + 1)); \
	for outline in tical tical_narrow; do \
	    $(MAKE) --no-print-directory -f $(ANALYSIS_MAKEFILE) fill-cost GRADE=$(GRADE) OUTLINE=$$outline \
	        || failed=$$((failed + 1)); \
	    $(MAKE) --no-print-directory -f $(ANALYSIS_MAKEFILE) fill-clock GRADE=$(GRADE) OUTLINE=$$outline \
	        || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "fill-analysis: FAIL, $$failed steps failed"; exit 1; fi

# Compare the level as signed off with its sign-off
# The sign-off keeps its own copy of the layout that it judged, so the
# comparison holds after the flow has moved on. Its extraction leaves the
# fill out, so the own extraction must do so too and give the same
# parasitics, and the own timing and power must give its figures.
ANALYSIS_SIGNED = GRADE=$(GRADE) OUTLINE=$(OUTLINE) FILLED=0 ANALYSIS_STAGE=signoff ANALYSIS_STATE="as signed off" \
    ANALYSIS_LAYOUT=$(ANALYSIS_SIGNOFF)/layout/final.def ANALYSIS_NETLIST=$(ANALYSIS_SIGNOFF)/layout/final.v
fill-validate:
	@$(MAKE) --no-print-directory -f $(ANALYSIS_MAKEFILE) -j $(ANALYSIS_JOBS) fill-timing fill-power $(ANALYSIS_SIGNED)
	@echo "fill-validate: $(ANALYSIS_LEVEL) as signed off against $(ANALYSIS_SIGNOFF)"
	@for corner in $(ANALYSIS_CORNERS); do \
	    echo "fill-validate: parasitics at $$corner"; \
	    $(ANALYSIS_PYTHON) $(PROJECT_ROOT)/scripts/fill_compare.py spef --tolerance-ff 0.001 \
	        $(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/signoff/parasitics/$$corner.spef $(ANALYSIS_SIGNOFF)/parasitics/$$corner.spef \
	        || exit 1; \
	done
	@$(ANALYSIS_PYTHON) $(PROJECT_ROOT)/scripts/fill_compare.py validate $(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/signoff \
	    $(ANALYSIS_SIGNOFF)

# Show one net's fill and capacitance with and without it
# The capacitance is the slow corner's, also in release 1.5's sign-off.
ANALYSIS_FILLED_LAYOUT = $(PROJECT_ROOT)/build/grade_$(GRADE)/flow/results/ihp-sg13g2/tical/$(ANALYSIS_VARIANT)_fill/6_final.def
fill-net:
	@test -n "$(NET)" || { echo "fill-net: give the net as NET=name"; exit 1; }
	@$(MAKE) --no-print-directory -f $(ANALYSIS_MAKEFILE) fill-parasitics GRADE=$(GRADE) OUTLINE=$(OUTLINE) FILLED=1
	@$(MAKE) --no-print-directory -f $(ANALYSIS_MAKEFILE) fill-parasitics GRADE=$(GRADE) OUTLINE=$(OUTLINE) FILLED=0
	@log=$(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/net.log; \
	cd $(PROJECT_ROOT) && $(ANALYSIS_OPENROAD) -python -no_splash -exit scripts/fill_net.py $(ANALYSIS_FILLED_LAYOUT) '$(NET)' \
	    "own extraction with fill=$(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/fill/parasitics/slow_1p08V_125C.spef" \
	    "own extraction without fill=$(ANALYSIS_ROOT)/$(ANALYSIS_LEVEL)/spare/parasitics/slow_1p08V_125C.spef" \
	    $(if $(wildcard $(ANALYSIS_SIGNOFF)/parasitics/slow_1p08V_125C.spef),"sign-off=$(ANALYSIS_SIGNOFF)/parasitics/slow_1p08V_125C.spef") \
	    > $$log 2>&1 || { tail -20 $$log; echo "fill-net: FAIL, see $$log"; exit 1; }; \
	grep "^fill_net:" $$log | sed 's/^fill_net/fill-net/'
