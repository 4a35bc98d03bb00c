# Settings of the 140 MHz speed grade

# Clock
# Synthesis aims at the signed-off period itself. The repairs aim 0.50 ns
# above the clock: 0.2 ns of setup slack with the metal fill, plus the
# largest cost of the fill on one endpoint of this layout with the ECO
# stage's slew bound, 0.236 ns, plus 0.05 ns for the spread between builds,
# rounded up (run signoff-1.8). The power recovery brings many paths to the
# margin, and the worst slack with fill is then set by the path that the
# fill costs most (design review TF-3).
export CLK_PERIOD_NS = 7.142
SYNTH_PERIOD_NS = 7.142
export SETUP_SLACK_MARGIN = 0.50

# Power recovery
# The ECO stage gives the setup slack above the margin and 0.05 ns back for
# power on every path (design review TF-3).
export ECO_RECOVER_POWER = 100
export ECO_RECOVERY_ALLOWANCE = 0.05

# Slew bound of the ECO stage
# About a tenth of the 7.142 ns clock period: weak drivers of long wires lose
# the most to the metal fill, so the ECO stage mends every data net above
# this slew at the slow corner and the power recovery makes none (run
# signoff-1.8).
export ECO_MAX_SLEW = 0.70

# Clock tree slew aim
# Every tree aims at 0.20 ns of slew at the slow corner. Release 1.7's
# deeper 160 MHz trees padded their registers behind the SRAMs' lead with
# large buffers, and at this aim the tree builder takes 8 to 12% out of the
# clock network's workload power in every buffer tree (run tree-1.8). The
# narrow outline's inverter tree kept 0.15 ns until the power attempts of
# release 1.8, where 0.20 ns took 0.012 mW out of its clock network with fill
# and 0.016 mW out of its logic power (run power-1.8).
CTS_MAX_SLEW = 0.20

# Clock tree cells of the narrow outline
# With the libraries' buffers the narrow tree padded its ungated branches
# with chains of x16 buffers (141 of them, 1.7 mW at the typical corner), and
# its logic power came out only 9.4% below release 1.4. Inverters build the
# same delays for less, and took it to 15% below (run power-1.5).
CTS_CELLS_tical_narrow = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
