# Settings of the 140 MHz speed grade

# Clock
# Synthesis aims at the signed-off period itself. The repairs aim 0.40 ns
# above the clock: 0.2 ns of setup slack with the metal fill, plus the
# 0.157 ns that the fill took from this layout in release 1.6, rounded up
# (design review KO-4).
export CLK_PERIOD_NS = 7.142
SYNTH_PERIOD_NS = 7.142
export SETUP_SLACK_MARGIN = 0.40

# Clock tree cells of the narrow outline
# With the libraries' buffers the narrow tree padded its ungated branches
# with chains of x16 buffers (141 of them, 1.7 mW at the typical corner), and
# its logic power came out only 9.4% below release 1.4. Inverters build the
# same delays for less, and took it to 15% below (run power-1.5).
CTS_CELLS_tical_narrow = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Repair margin of the narrow outline
# The repairs after the tree and at global routing aim 0.35 ns above the
# clock: 0.2 ns of setup slack with the metal fill, plus the 0.127 ns that
# the fill took from this layout in release 1.6, rounded up (design review
# KO-4). Release 1.5 repaired to the clock alone and kept +0.040 ns, on a
# path whose AND-OR gate drove 0.168 pF of wire in 1.7 ns.
NARROW_SETUP_MARGIN = 0.35
