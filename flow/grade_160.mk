# Settings of the 160 MHz speed grade

# Clock
# The grade is signed off at 6.25 ns. Synthesis aims at about 6.05 ns,
# because the narrow layout can only repair and buffer the wide
# scan-inserted netlist, and at 140 MHz it ended 0.18 ns behind the wide
# one. The wide layout's repairs aim 0.45 ns above the clock: 0.2 ns of
# setup slack with the metal fill, plus the 0.211 ns that the fill took
# from this layout in release 1.6, rounded up (design review KO-4).
export CLK_PERIOD_NS = 6.25
SYNTH_PERIOD_NS = 6.05
export SETUP_SLACK_MARGIN = 0.45

# Netlist
export VERILOG_FILES = $(PROJECT_ROOT)/build/grade_160/synth/tical.v

# Outline
# Die, core, keep-out, SRAMs and pins are those of the 140 MHz layout of the
# same outline. The utilization in that fixed outline is reported and not
# held to the 140 MHz freeze.
export FLOORPLAN_UTILIZATION =
