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

# Readout branch and repair margin of the narrow outline
# The readout's inverse DFT paths start and end behind the readout's gate,
# whose branch of the inverter tree spread its leaves' arrivals by 80 ps.
# Its leaves are sized to the branch's median arrival after the tree, and
# the repairs aim 0.25 ns above the clock, so that the layout keeps 0.2 ns
# of setup slack once the fill's coupling is added.
NARROW_CLOCK_BALANCE = u_readout.u_clock_gate.u_cell
NARROW_SETUP_MARGIN = 0.25

# Netlist
export VERILOG_FILES = $(PROJECT_ROOT)/build/grade_140/synth/tical.v

# Outline
# Die, core, keep-out, SRAMs and pins are those of the RTL freeze. A new RTL
# fills the fixed outline to its own utilization, which is reported and not
# held to the 50% of the freeze.
export FLOORPLAN_UTILIZATION =
