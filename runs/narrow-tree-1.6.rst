The narrow 140 MHz layout for fill (run narrow-tree-1.6)
========================================================

Release 1.5 signed off ``tical_narrow`` with +0.040 ns of setup slack, and
metal fill only adds capacitance, so release 1.6 builds that layout again
from the wide grade's scan-stitched database with its own netlist. The other
three layouts keep their release 1.5 databases up to the fill stage.

The path of release 1.5
-----------------------

OpenROAD timed the release 1.5 layout with the sign-off's slow parasitics and
the functional constraints, and gave the sign-off's +0.040 ns. The worst path
runs inside the readout, behind the readout's clock gate::

    Startpoint: u_readout.data_a[3]$_DFF_P_
    Endpoint:   u_readout.u_inverse_dft.even_sum[1][35]$_DFFE_PP_
      1.463   u_readout.data_a[3]$_DFF_P_/CLK             (launch, late derate)
      0.168 pF 2.153 slew 1.707 delay  _53325_/Y (sg13g2_a22oi_1)
      7.957   data arrival time
      8.442   u_readout.u_inverse_dft.even_sum[1][35]$_DFFE_PP_/CLK (capture, early derate)
      0.100   clock reconvergence pessimism
      7.998   data required time

The launch clock arrives 0.163 ns after the capture clock, which the release
1.5 record gave as the tree's skew. Most of it is the 5% derate on the part
of the readout branch that the two registers do not share, five inverter
levels below the gate, of which the reconvergence credit returns 0.100 ns.
At nominal delays the two registers' clocks differ by 21 ps (1.3465 and
1.3259 ns in the clock check's sink table), and the branch's 1,301 registers
lie within 80 ps. The path's own cost is the AND-OR gate that drives
0.168 pF of wire in 1.7 ns, which repair left alone because the path met the
clock.

Attempts
--------

==============================================  ===================================  ==========================
change from release 1.5                         readout branch at placement          setup slack, sign-off
==============================================  ===================================  ==========================
repair margin 0.25 ns, each leaf of the         163 leaves, 1.424 to 1.476 ns,       +0.600 ns
branch sized to the branch's median arrival     then 1.421 to 1.513 ns
repair margin 0.25 ns, the leaf that sets the   no size narrows it, 0 resizes        +0.375 ns
spread sized until none narrows it
repair margin 0.25 ns alone                     1.424 to 1.476 ns                    +0.375 ns
==============================================  ===================================  ==========================

Sizing the leaves cannot narrow a 52 ps spread with inverters whose steps
are coarser than that, and the median sizing widened it, so the leaf
balance is not kept (commits ``9805f64`` and ``8003f6f``). The first row's
larger slack came with a wider spread in the branch, so the tree is not its
cause. The repairs that followed simply ended differently.
What keeps the layout above 0.2 ns with fill is its repair margin: the
repairs after the tree and at global routing aim 0.25 ns above the clock
(``NARROW_SETUP_MARGIN`` in the 140 MHz grade's settings), as the 160 MHz
layouts do with 0.2 and 0.05 ns. The release 1.5 path then has the slack of
any other, and the worst path of the sign-off ends in the solver::

    u_solver.operation_stage[2][2]$_DFF_PP0_    +0.375 ns

With the fill counted by the project's own extraction, the worst path is
``u_readout.group_bin[6]`` to ``u_readout.u_inverse_dft.odd_sum[1][35]``
at +0.248 ns (record of the extraction with fill).

What was not done
-----------------

The tree itself is as the tree builder made it. A correction of the derate's
share would have to give the inverse DFT's launch and capture registers more
of their branch in common, which the tree builder's clustering does not
offer as a setting, and the repair margin already reaches the aim.
