# Settings of the 160 MHz speed grade

# Clock
# The grade is signed off at 6.25 ns. Synthesis aims at about 6.05 ns,
# because the narrow layout can only repair and buffer the wide
# scan-inserted netlist, and at 140 MHz it ended 0.18 ns behind the wide
# one. The wide layout's repairs aim 0.45 ns above the clock: 0.2 ns of
# setup slack with the metal fill, plus the largest cost of the fill on one
# endpoint of this layout with the ECO stage's slew bound, 0.172 ns, plus
# 0.05 ns for the spread between builds, rounded up (run signoff-1.8;
# design review TF-3).
export CLK_PERIOD_NS = 6.25
SYNTH_PERIOD_NS = 6.05
export SETUP_SLACK_MARGIN = 0.45

# Power recovery
# The ECO stage gives the setup slack above the margin and 0.05 ns back for
# power on every path (design review TF-3).
export ECO_RECOVER_POWER = 100
export ECO_RECOVERY_ALLOWANCE = 0.05

# Slew bound of the ECO stage
# About a tenth of the 6.25 ns clock period: weak drivers of long wires lose
# the most to the metal fill, so the ECO stage mends every data net above
# this slew at the slow corner and the power recovery makes none (run
# signoff-1.8).
export ECO_MAX_SLEW = 0.62

# Clock tree slew aim
# The trees of buffers aim at 0.20 ns of slew at the slow corner. Release
# 1.7's deeper 160 MHz trees padded their registers behind the SRAMs' lead
# with large buffers, and at this aim the tree builder takes 8 to 12% out of
# the clock network's workload power in every buffer tree (run tree-1.8).
CTS_MAX_SLEW = 0.20

# Netlist
export VERILOG_FILES = $(PROJECT_ROOT)/build/grade_160/synth/tical.v

# Outline
# Die, core, keep-out, SRAMs and pins are those of the 140 MHz layout of the
# same outline. The utilization in that fixed outline is reported and not
# held to the 140 MHz freeze.
export FLOORPLAN_UTILIZATION =
