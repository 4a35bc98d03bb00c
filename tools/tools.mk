# Tool commands and the flow variables that name the tools

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route
# The flow runs every OpenROAD step in this tool, which reads the same
# commands and Tcl.
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# Equivalence check
EQUIV_CMD = $(PROJECT_ROOT)/tools/equivalence.sh

# Simulation
SIM_EXE ?= poppy
SIM_BENCH = env SIM_EXE=$(SIM_EXE) $(PROJECT_ROOT)/tools/simulate.sh

# Simulation of the scan shift and unknown-state checks
SIM_TEST = env SIM_EXE=$(SIM_EXE) $(PROJECT_ROOT)/tools/run_simulation.sh

# Clock tree
# laypnr's own -latency_as_skew builds the early SRAM clock latency of the
# constraints into the tree and then removes it. CTS_ARGS replaces the flow's
# CTS_CLUSTER_SIZE, so the cluster size is repeated. A buffer distance made the
# tree twice as deep and is left out.
# The leaves aim at the grade's CTS_MAX_SLEW at the slow corner (-max_slew),
# or at CTS_MAX_SLEW_OUTLINE where the grade names one, in place of the
# libraries' pace of about 0.084 ns. An outline whose grade names its own tree
# cells (CTS_CELLS_OUTLINE) builds the tree from those alone. The value is
# set here and not taken from the environment, because a make for one
# outline calls the flow for the other.
export CTS_ARGS = -sink_clustering_size 8 -latency_as_skew \
    -max_slew $(or $(CTS_MAX_SLEW_$(OUTLINE)),$(CTS_MAX_SLEW),0.15) \
    $(if $(CTS_CELLS_$(OUTLINE)),-buf_list {$(CTS_CELLS_$(OUTLINE))})

# Frozen logic of an ECO
# laypnr's own -keep_logic stops repair from rebuilding logic. The narrow
# outline's floorplan sources this hook, so its database carries the setting.
export KEEP_LOGIC_TCL ?= $(PROJECT_ROOT)/tools/keep_logic.tcl
