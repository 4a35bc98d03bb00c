# Lauter-TICAL build

include flow/flow.mk
include scripts/checks.mk
include scripts/fuse_bank.mk

THREADS ?= 8
CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test ci model-test function function-160 sim tones-check extra-cases clock-figures flow-ci signoff signoff-grade

# Run what continuous integration runs
test: ci

ci: model-test function function-160 extra-cases unit-tests keepout-clearance fuse-bank-standin flow-ci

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

# Run the extra cases under the bench runs that carry them, at 16 and 24 tones
extra-cases:
	SIM_BENCH="$(SIM_BENCH)" bash scripts/extra_cases.sh $(PROJECT_ROOT)/build/extra

# Write the integration notes' clock and timing-model tables from both grades' hand-offs
# FIGURES_RUN names the run that made the views, for the tables' header.
clock-figures:
	@[ -n "$(FIGURES_RUN)" ] || { echo "clock-figures: set FIGURES_RUN to the run that made the views"; exit 1; }
	python3 scripts/clock_figures.py --build $(PROJECT_ROOT)/build --run $(FIGURES_RUN) \
	    --clocks-out doc/clock_figures.rst --models-out doc/model_figures.rst

# Rebuild both outlines of both grades to GDS, run the sign-off command and every own check
# The grades build in folders of their own, so they run side by side on half
# the threads each. Each grade's output goes to build/signoff_GRADE.log, and
# its verdicts are printed when both are done.
SIGNOFF_GRADE_THREADS ?= 7
signoff:
	@mkdir -p $(PROJECT_ROOT)/build
	@status=0; \
	echo "signoff: building and judging both grades, logs in build/signoff_140.log and build/signoff_160.log"; \
	$(MAKE) --no-print-directory signoff-grade GRADE=140 FLOW_THREADS=$(SIGNOFF_GRADE_THREADS) \
	    > $(PROJECT_ROOT)/build/signoff_140.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-grade GRADE=160 FLOW_THREADS=$(SIGNOFF_GRADE_THREADS) \
	    > $(PROJECT_ROOT)/build/signoff_160.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	for grade in 140 160; do \
	    echo "signoff: grade $$grade"; \
	    grep -h "^SIGNOFF \|^signoff-grade:\|FAIL" $(PROJECT_ROOT)/build/signoff_$$grade.log | sed 's/^/    /'; \
	done; \
	$(MAKE) --no-print-directory tones-check || status=1; \
	$(MAKE) --no-print-directory sim || status=1; \
	exit $$status

# Build, judge and check one grade
# The sign-off's extraction leaves the metal fill out, so the own
# extraction times the filled layouts and finds their power, after the
# sign-off has found the workload's activity. The ECO stage's timing is
# held to the sign-off's, and each fill stage is run again on its own
# result to see that it gives the same fill.
signoff-grade:
	@status=0; \
	$(MAKE) --no-print-directory grade || status=1; \
	$(MAKE) --no-print-directory grade-signoff OUTLINE=tical || status=1; \
	$(MAKE) --no-print-directory grade-signoff OUTLINE=tical_narrow || status=1; \
	$(MAKE) --no-print-directory eco-correlation OUTLINE=tical || status=1; \
	$(MAKE) --no-print-directory eco-correlation OUTLINE=tical_narrow || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory -f scripts/fill_analysis.mk fill-analysis GRADE=$(GRADE) || status=1; \
	$(MAKE) --no-print-directory fill-repeat OUTLINE=tical || status=1; \
	$(MAKE) --no-print-directory fill-repeat OUTLINE=tical_narrow || status=1; \
	echo "signoff-grade: grade $(GRADE) $$( [ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status
