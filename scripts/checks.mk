# The project's own checks

CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
ifndef SIM_TEST
include $(PROJECT_ROOT)/tools/tools.mk
endif
include $(PROJECT_ROOT)/flow/spare_settings.mk

# Outlines and speed grade
# The 140 MHz grade is the default. GRADE=160 checks the layouts of the
# 160 MHz grade, whose levels carry the grade in their names.
OUTLINE ?= tical
OUTLINES = tical tical_narrow
CHECK_VARIANT = $(if $(filter tical_narrow,$(OUTLINE)),narrow,base)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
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
LEVEL = $(OUTLINE)$(GRADE_SUFFIX)

# Layout of each outline
# The final layouts are the grade's filled layouts. Both outlines hold the
# chains that the wide grade's flow stitched, so the chain report of the
# wide flow serves both.
CHECK_FLOW = $(GRADE_BUILD)/flow/results/ihp-sg13g2/tical
CHECK_RESULTS ?= $(CHECK_FLOW)/$(CHECK_VARIANT)_fill
PLACED_FLOW ?= $(GRADE_BUILD)/flow
CHECK_REPORTS ?= $(GRADE_BUILD)/flow/reports/ihp-sg13g2/tical/base
CHECK_BUILD ?= $(GRADE_BUILD)/checks/$(LEVEL)
CHECK_CONFIG_FILES = $(PROJECT_ROOT)/flow/config.mk $(if $(filter tical_narrow,$(OUTLINE)),$(PROJECT_ROOT)/flow/narrow.mk) \
    $(PROJECT_ROOT)/flow/grade_$(GRADE).mk \
    $(PROJECT_ROOT)/flow/$(if $(filter tical_narrow,$(OUTLINE)),narrow,config)_$(GRADE).mk

# Both 140 MHz levels include the same limits
FLOORPLAN_LIMITS = $(PROJECT_ROOT)/signoff/$(if $(GRADE_SUFFIX),$(LEVEL),tical).limits.toml

# Inputs, the signed-off layout of the spare-cell stage by default
SCAN_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SCAN_CHAINS ?= $(CHECK_REPORTS)/scan_chains.txt
XPROP_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CLOCK_LAYOUT ?= $(CHECK_RESULTS)/6_final.def
LAYER_GDS ?= $(CHECK_RESULTS)/6_final_fill.gds
LAYER_DEF ?= $(CHECK_RESULTS)/6_final.def
SPARE_DEF ?= $(CHECK_RESULTS)/6_final.def

# Checks of each outline, and of both after them
# Each layout must keep the pins and die of release 1.4 of its level, and
# the constraints the grade's clk period in every bound.
OWN_CHECKS = check-scan-shift check-xprop check-clocks check-layers check-outline-floorplan check-spares \
    compare-pins-release density-report check-fuse-bank
JOINT_CHECKS = compare-pins check-period
JOINT_CHECKS_NAME = the pin comparison and the constraints check

.PHONY: own-checks own-checks-outline compare-pins compare-pins-release check-period check-outline-floorplan \
        $(OWN_CHECKS)

# Run every check of both outlines, also after one has failed
own-checks:
	@failed=0; \
	for outline in $(OUTLINES); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) own-checks-outline OUTLINE=$$outline || failed=$$((failed + 1)); \
	done; \
	for check in $(JOINT_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OUTLINES)) outlines and $(JOINT_CHECKS_NAME) failed"; \
	[ $$failed -eq 0 ]

own-checks-outline:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own checks: $$check of $(LEVEL)"; \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check OUTLINE=$(OUTLINE) || failed=$$((failed + 1)); \
	done; \
	echo "own checks of $(LEVEL): $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Compare the pins of the two final layouts
compare-pins:
	cd $(PROJECT_ROOT) && python3 scripts/compare_pins.py --wide $(CHECK_FLOW)/base_fill/6_final.def \
	    --narrow $(CHECK_FLOW)/narrow_fill/6_final.def

# Hold the pins and die of a layout to release 1.4 of its level
PIN_REFERENCE ?= $(PROJECT_ROOT)/records/release-1.4/$(LEVEL).txt

compare-pins-release:
	cd $(PROJECT_ROOT) && python3 scripts/compare_pins.py --identical $(PIN_REFERENCE) $(CHECK_RESULTS)/6_final.def

# Derive the keep-out clearance again from the kit's rules and cells, and
# compare it with the committed clearance file and the floorplan settings
.PHONY: keepout-clearance keepout-clearance-file
keepout-clearance:
	cd $(PROJECT_ROOT) && $(CHECK_PYTHON) scripts/keepout_clearance.py check

# Write the clearance file again (after a kit or rule change)
keepout-clearance-file:
	cd $(PROJECT_ROOT) && $(CHECK_PYTHON) scripts/keepout_clearance.py derive

# Hold the placed layout to the floorplan and scan targets of its outline
check-outline-floorplan:
	cd $(PROJECT_ROOT) && openroad -python -exit scripts/check_floorplan.py \
	    --def $(PLACED_FLOW)/results/ihp-sg13g2/tical/$(CHECK_VARIANT)/3_place.odb.def \
	    --record $(PLACED_FLOW)/objects/ihp-sg13g2/tical/$(CHECK_VARIANT)/outline.tcl \
	    --config $(CHECK_CONFIG_FILES) --limits $(FLOORPLAN_LIMITS)

# Shift a pattern through every scan chain of the netlist
check-scan-shift:
	cd $(PROJECT_ROOT) && python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --build $(CHECK_BUILD)/scan_shift --simulator "$(SIM_TEST)" --spare-prefix $(SPARE_PREFIX)

# Check the control outputs after reset on the RTL and the netlist
# Both run clk at the grade's period.
check-xprop:
	cd $(PROJECT_ROOT) && python3 scripts/xprop.py --netlist $(XPROP_NETLIST) --period $(CLK_PERIOD_NS) \
	    --build $(CHECK_BUILD)/xprop --simulator "$(SIM_TEST)"

# Measure the clock tree and the placement at both corners
# OpenROAD reads the DEF. A database of the flow is read by the flow's own
# executable, because OpenROAD cannot read it. The constraints set no
# set_max_transition -clock_path, so the clock slew is not checked.
CLOCK_TOOL = $(if $(filter %.odb,$(CLOCK_LAYOUT)),$(OPENROAD_EXE),openroad)

check-clocks:
	@mkdir -p $(CHECK_BUILD)/clocks
	@cd $(PROJECT_ROOT) && failed=0; \
	for corner in slow fast; do \
	    CHECK_LAYOUT=$(CLOCK_LAYOUT) CHECK_CORNER=$$corner CHECK_SDC=constraints/tical_func.sdc \
	    CHECK_REPORT=$(CHECK_BUILD)/clocks/sinks_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) CLK_PERIOD_NS=$(CLK_PERIOD_NS) \
	    $(CLOCK_TOOL) -exit scripts/check_clocks.tcl > $(CHECK_BUILD)/clocks/$$corner.log 2>&1; \
	    status=$$?; \
	    grep -h "^check_clocks\|skew$$\|^Clock" $(CHECK_BUILD)/clocks/$$corner.log; \
	    [ $$status -eq 0 ] || { echo "check_clocks: $$corner exit $$status ($(CHECK_BUILD)/clocks/$$corner.log)"; failed=1; }; \
	done; \
	exit $$failed

# Check layers, keep-out, pin edges, fill and marks on the filled GDS
check-layers:
	cd $(PROJECT_ROOT) && $(CHECK_PYTHON) scripts/check_layers.py --gds $(LAYER_GDS) --def $(LAYER_DEF) \
	    --config $(CHECK_CONFIG_FILES) --filled

# Run the kit's DRC on the filled GDS with the fuse bank's stand-in
check-fuse-bank:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/fuse_bank.mk fuse-bank-drc GDS=$(LAYER_GDS) LEVEL=$(LEVEL)

# Check the spare cells' ties, loads and reach
SPARE_CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(UNIT_MACROS),$(UNIT_KIT)/sg13g2_sram/lef/$(macro).lef)

# A metal-only change names the spares that it used in a record. Without
# one the check holds every spare to be unused.
SPARE_RECORD ?=

check-spares:
	cd $(PROJECT_ROOT) && python3 scripts/check_spares.py --def $(SPARE_DEF) --lef $(SPARE_CHECK_LEFS) \
	    --chains $(SCAN_CHAINS) --prefix $(SPARE_PREFIX) --cells $(SPARE_CELLS) --tie $(SPARE_TIE) \
	    --reach $(SPARE_REACH_UM)$(if $(SPARE_RECORD), --record $(SPARE_RECORD))

# Hold every clk bound of the grade's constraints to the grade's period
# Each mode is loaded on the grade's synthesized netlist from the project
# root: func as the flow loads it, in the flow's executable with
# SCAN_ENABLE_FREE, and func and shift as the sign-off loads them, in
# OpenROAD without it. No bound may keep the other grade's period or its
# half, and a warning while the constraints load fails the view.
PERIOD_SDC_DIR ?= $(PROJECT_ROOT)/constraints
PERIOD_NETLIST ?= $(GRADE_BUILD)/synth/tical.v
PERIOD_BUILD ?= $(GRADE_BUILD)/checks/period
PERIOD_OTHER_NS = $(if $(GRADE_SUFFIX),7.142,6.25)
PERIOD_VIEWS = func_flow:func:1:flow func_signoff:func::openroad shift:shift::openroad
PERIOD_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SPARE_CHECK_LEFS)
PERIOD_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(UNIT_MACROS),$(UNIT_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

check-period:
	@mkdir -p $(PERIOD_BUILD)
	@failed=0; \
	for view in $(PERIOD_VIEWS); do \
	    name=$${view%%:*}; rest=$${view#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; \
	    free=$${rest%%:*}; tool=$${rest#*:}; \
	    [ $$tool = flow ] && tool=$(OPENROAD_EXE); \
	    log=$(PERIOD_BUILD)/$$name.log; \
	    env -u SCAN_ENABLE_FREE $${free:+SCAN_ENABLE_FREE=$$free} CLK_PERIOD_NS=$(CLK_PERIOD_NS) \
	    PERIOD_VIEW=$$name PERIOD_MODE=$$mode PERIOD_NS=$(CLK_PERIOD_NS) PERIOD_OTHER_NS=$(PERIOD_OTHER_NS) \
	    PERIOD_SDC_DIR=$(PERIOD_SDC_DIR) PERIOD_NETLIST=$(PERIOD_NETLIST) PERIOD_LEFS="$(PERIOD_LEFS)" \
	    PERIOD_LIBS="$(PERIOD_LIBS)" PERIOD_WRITTEN=$(PERIOD_BUILD)/$$name.sdc \
	    $$tool -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/scripts/check_period.tcl > $$log 2>&1; \
	    status=$$?; \
	    awk '/^check_period: / { print; if ($$0 ~ / loading /) loading = 1; if ($$0 ~ / read back /) loading = 0; next } \
	         loading && tolower($$0) ~ /warning|error/ { print; warned = 1 } END { exit warned }' $$log; \
	    warned=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^check_period: $$name PASS" $$log; then \
	        grep -q "^check_period: $$name FAIL" $$log || echo "check_period: $$name FAIL exit $$status ($$log)"; \
	        failed=$$((failed + 1)); \
	    elif [ $$warned -ne 0 ]; then \
	        echo "check_period: $$name FAIL the tool warned while loading ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check_period: PASS $(words $(PERIOD_VIEWS)) views of $(PERIOD_SDC_DIR)"; \
	else echo "check_period: FAIL $$failed of $(words $(PERIOD_VIEWS)) views of $(PERIOD_SDC_DIR)"; exit 1; fi

# Unit testbenches
# Every tb/unit/NAME_tb.sv holds the module NAME_tb and is built with the
# whole RTL and the kit's models, since the units instantiate the kit's clock
# gate.
UNIT_BUILD ?= $(PROJECT_ROOT)/build/unit
UNIT_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
UNIT_BENCHES = $(wildcard $(PROJECT_ROOT)/tb/unit/*_tb.sv)
UNIT_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
UNIT_MACROS = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["macros"])' $(PROJECT_ROOT)/design.json)
UNIT_MODELS = $(foreach macro,$(UNIT_MACROS),$(UNIT_KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: unit-tests

# Run every unit testbench, also after one has failed
# A bench passes only on exit 0 with its line UNIT PASS NAME_tb in the log.
unit-tests:
	@[ -n "$(UNIT_BENCHES)" ] || { echo "unit tests: no testbench in tb/unit"; exit 1; }; \
	failed=0; \
	for source in $(UNIT_BENCHES); do \
	    bench=$$(basename $$source .sv); \
	    build=$(UNIT_BUILD)/$$bench; \
	    mkdir -p $$build; \
	    printf '%s\n' +define+FUNCTIONAL $$source $(UNIT_RTL) $(UNIT_MODELS) > $$build/files.f; \
	    echo "unit tests: $$bench"; \
	    $(SIM_TEST) $$build $$build/files.f $$bench; \
	    status=$$?; \
	    grep -h "checks, [0-9]* failures" $$build/$$bench.log | sed 's/^/    /'; \
	    if [ $$status -eq 0 ] && grep -qx "UNIT PASS $$bench" $$build/$$bench.log; then \
	        echo "unit tests: $$bench PASS"; \
	    else \
	        echo "unit tests: $$bench FAIL, exit $$status ($$build/$$bench.log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "unit tests: $$(( $(words $(UNIT_BENCHES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run each clock gate bench with the gate's enable forced open and closed
# Every run must fail. A run whose log does not show the forced enable did
# not test the gate and fails the target, like a run that passes.
UNIT_GATE_BENCHES = regs_stored_gate_tb:u_stored_gate coef_gate_tb:u_clock_gate fft_gates_tb:u_port_gate \
    fft_gates_tb:u_window_gate fft_gates_tb:u_stage_gate capture_write_gate_tb:u_write_gate

.PHONY: unit-gate-faults

unit-gate-faults:
	@failed=0; runs=0; \
	for entry in $(UNIT_GATE_BENCHES); do \
	    bench=$${entry%%:*}; gate=$${entry#*:}; \
	    for fault in open closed; do \
	        runs=$$((runs + 1)); \
	        build=$(UNIT_BUILD)/faults/$$bench-$$gate-$$fault; \
	        log=$$build/$$bench.log; \
	        mkdir -p $$build; rm -f $$log; \
	        printf '%s\n' +define+FUNCTIONAL $(PROJECT_ROOT)/tb/unit/$$bench.sv $(UNIT_RTL) $(UNIT_MODELS) > $$build/files.f; \
	        $(SIM_TEST) $$build $$build/files.f $$bench +gate_fault=$$fault +fault_gate=$$gate > $$build/run.log 2>&1; \
	        status=$$?; \
	        counts=$$(grep -h "$$gate: .* without a pulse\|checks, [0-9]* failures" $$log 2>/dev/null | awk '{ sub(/^\[[^]]*\] /, ""); printf "%s%s", separator, $$0; separator = "; " }'); \
	        if ! grep -qx "gate fault: dut.$$gate.enable forced $$fault" $$log 2>/dev/null; then \
	            echo "unit gate faults: $$bench $$gate $$fault NOT RUN, exit $$status ($$build/run.log)"; \
	            failed=$$((failed + 1)); \
	        elif [ $$status -ne 0 ] || ! grep -qx "UNIT PASS $$bench" $$log; then \
	            echo "unit gate faults: $$bench $$gate $$fault fails, exit $$status: $$counts"; \
	        else \
	            echo "unit gate faults: $$bench $$gate $$fault PASSES ($$log)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo "unit gate faults: $$((runs - failed)) of $$runs fault runs failed as they must"; \
	[ $$failed -eq 0 ]

# Density of both filled layouts
# The report runs the kit's density deck and figures every rule itself, and
# fails on a violated window rule or global maximum, or where the two
# disagree. A global minimum that is missed is listed for the chip to close.
# DENSITY_GDS with LEVEL_NAME reports one given file instead.
DENSITY_GDS_VARIANT ?= fill
DENSITY_GDS_FILE ?= 6_final_fill.gds
DENSITY_THREADS ?= 4
DENSITY_GDS ?=
LEVEL_NAME ?=
DENSITY_OUTLINES = $(if $(filter command line,$(origin OUTLINE)),$(OUTLINE),$(OUTLINES))
DENSITY_LAYOUTS = $(if $(DENSITY_GDS),$(LEVEL_NAME):$(abspath $(DENSITY_GDS)),\
    $(foreach outline,$(DENSITY_OUTLINES),$(outline)$(GRADE_SUFFIX):$(CHECK_FLOW)/$(if $(filter tical_narrow,$(outline)),narrow,base)_$(DENSITY_GDS_VARIANT)/$(DENSITY_GDS_FILE)))

.PHONY: density-report
density-report:
	@if [ -n "$(DENSITY_GDS)" ] && [ -z "$(LEVEL_NAME)" ]; then echo "density report: DENSITY_GDS needs LEVEL_NAME"; exit 2; fi; \
	cd $(PROJECT_ROOT) && failed=0; \
	for layout in $(DENSITY_LAYOUTS); do \
	    level=$${layout%%:*}; work=$(GRADE_BUILD)/density/$$level; \
	    $(CHECK_PYTHON) scripts/density_report.py --gds $${layout#*:} --top tical --level $$level --work $$work \
	        --threads $(DENSITY_THREADS) --json $$work/density.json || failed=$$((failed + 1)); \
	done; \
	echo "density report: $$failed of $(words $(DENSITY_LAYOUTS)) layouts failed"; \
	[ $$failed -eq 0 ]
