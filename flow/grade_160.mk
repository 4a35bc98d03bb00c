# Settings of the 160 MHz speed grade

# Clock
# The grade is signed off at 6.25 ns. Synthesis and the wide layout's repair
# aim at about 6.05 ns, because the narrow layout can only repair and buffer
# the wide scan-inserted netlist, and at 140 MHz it ended 0.18 ns behind the
# wide one.
export CLK_PERIOD_NS = 6.25
SYNTH_PERIOD_NS = 6.05
export SETUP_SLACK_MARGIN = 0.2

# Netlist
export VERILOG_FILES = $(PROJECT_ROOT)/build/grade_160/synth/tical.v

# Outline
# Die, core, keep-out, SRAMs and pins are those of the 140 MHz layout of the
# same outline. The utilization in that fixed outline is reported and not
# held to the 140 MHz freeze.
export FLOORPLAN_UTILIZATION =
