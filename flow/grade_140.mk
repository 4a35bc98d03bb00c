# Settings of the 140 MHz speed grade

# Clock
# Synthesis and the repairs aim at the signed-off period itself.
export CLK_PERIOD_NS = 7.142
SYNTH_PERIOD_NS = 7.142
export SETUP_SLACK_MARGIN = 0

# Netlist
export VERILOG_FILES = $(PROJECT_ROOT)/build/grade_140/synth/tical.v

# Outline
# Die, core, keep-out, SRAMs and pins are those of the RTL freeze. A new RTL
# fills the fixed outline to its own utilization, which is reported and not
# held to the 50% of the freeze.
export FLOORPLAN_UTILIZATION =
