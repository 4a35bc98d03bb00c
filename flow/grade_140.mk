# Settings of the 140 MHz speed grade

# Clock
# Synthesis and the repairs aim at the signed-off period itself.
export CLK_PERIOD_NS = 7.142
SYNTH_PERIOD_NS = 7.142
export SETUP_SLACK_MARGIN = 0

# Clock tree cells of the narrow outline
# With the libraries' buffers the narrow tree padded its ungated branches
# with chains of x16 buffers (141 of them, 1.7 mW at the typical corner), and
# its logic power came out only 9.4% below release 1.4. Inverters build the
# same delays for less, and took it to 15% below (run power-1.5).
CTS_CELLS_tical_narrow = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Netlist
export VERILOG_FILES = $(PROJECT_ROOT)/build/grade_140/synth/tical.v

# Outline
# Die, core, keep-out, SRAMs and pins are those of the RTL freeze. A new RTL
# fills the fixed outline to its own utilization, which is reported and not
# held to the 50% of the freeze.
export FLOORPLAN_UTILIZATION =
