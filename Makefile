# Lauter-TICAL build

include flow/flow.mk
include scripts/checks.mk

THREADS ?= 8
CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test ci model-test function function-160 sim tones-check flow-ci signoff

# Run what continuous integration runs
test: ci

ci: model-test function function-160 unit-tests flow-ci

# Test the reference model
model-test:
	python3 -m pytest -q model

# Judge the design description and the testbench on the RTL
function:
	signoff run signoff/tical.toml --only $(CHECKS) -j $(THREADS) --out build/signoff/function

# Run the testbench at the 160 MHz grade's period
# The grade has the same RTL, so coverage and mutants are judged once.
function-160:
	signoff run signoff/tical_160.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function_160

# Take the design through global placement and check it
flow-ci:
	FLOW_THREADS=$(THREADS) bash scripts/ci_flow.sh

# Run every testbench run in the simulator
sim:
	$(SIM_BENCH) $(PROJECT_ROOT)/build/sim

# Compare the smallest and largest tone counts with the reference model
tones-check:
	SIM_BENCH="$(SIM_BENCH)" bash scripts/tones_check.sh $(PROJECT_ROOT)/build/tones

# Rebuild both outlines of both grades to GDS, run the sign-off command and every own check
# Each grade is built, judged and checked before the next one starts.
signoff:
	@status=0; \
	for grade in 140 160; do \
	    $(MAKE) --no-print-directory grade GRADE=$$grade || status=1; \
	    $(MAKE) --no-print-directory grade-signoff OUTLINE=tical GRADE=$$grade || status=1; \
	    $(MAKE) --no-print-directory grade-signoff OUTLINE=tical_narrow GRADE=$$grade || status=1; \
	    $(MAKE) --no-print-directory own-checks GRADE=$$grade || status=1; \
	done; \
	$(MAKE) --no-print-directory tones-check || status=1; \
	$(MAKE) --no-print-directory sim || status=1; \
	exit $$status
