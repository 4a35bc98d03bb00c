# ECO timing against the sign-off

# Layout, sign-off report and outputs
# The spare-cell stage's database is the last one without fill. The
# sign-off's extraction leaves the fill out, so both read the same wires.
# ECO_CORRELATION_PARASITICS may name an earlier extraction script, whose
# proc eco_parasitics is then timed in place of the flow's, and
# ECO_CORRELATION_SCAN_ENABLE_FREE=1 leaves scan_en free, as the stage did
# in release 1.7. ECO_CORRELATION_ENDPOINTS lists pins whose setup paths are
# reported in full.
ECO_CORRELATION_DB ?= $(SPARE_RESULTS)/6_1_fill.odb
ECO_CORRELATION_REPORT ?= $(PROJECT_ROOT)/build/signoff/$(LEVEL)/report.json
ECO_CORRELATION_DIR ?= $(GRADE_BUILD)/eco_correlation/$(OUTLINE)
ECO_CORRELATION_PARASITICS ?=
ECO_CORRELATION_SCAN_ENABLE_FREE ?= 0
ECO_CORRELATION_ENDPOINTS ?=
ECO_CORRELATION_LIMIT ?= 0.01

.PHONY: eco-correlation

# Time the layout as the ECO stage does and compare with the sign-off
# The flow's run target pipes the tool into tee and so never fails, which
# leaves a crash to show as missing figures.
eco-correlation:
	rm -rf $(ECO_CORRELATION_DIR)
	mkdir -p $(ECO_CORRELATION_DIR)
	$(ORFS) WORK_HOME=$(ECO_CORRELATION_DIR)/work run RUN_SCRIPT=$(FLOW_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	    ECO_TIMING_DB=$(ECO_CORRELATION_DB) ECO_TIMING_OUT=$(ECO_CORRELATION_DIR) \
	    ECO_TIMING_PARASITICS=$(ECO_CORRELATION_PARASITICS) ECO_TIMING_ENDPOINTS='$(subst $$,$$$$,$(ECO_CORRELATION_ENDPOINTS))' \
	    ECO_TIMING_SCAN_ENABLE_FREE=$(ECO_CORRELATION_SCAN_ENABLE_FREE) > $(ECO_CORRELATION_DIR)/eco_timing.log 2>&1 || true
	@grep "^eco_timing:\|^parasitics:\|Error" $(ECO_CORRELATION_DIR)/eco_timing.log || true
	cd $(PROJECT_ROOT) && python3 scripts/eco_correlation.py --figures $(ECO_CORRELATION_DIR)/eco_timing.txt \
	    --report $(ECO_CORRELATION_REPORT) --limit $(ECO_CORRELATION_LIMIT) --out $(ECO_CORRELATION_DIR)/eco_correlation.txt
