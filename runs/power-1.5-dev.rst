Development of the power measures (run power-1.5-dev)
=====================================================

These runs judged the release 1.5 measures on the wide layouts before the
final build. Each built the wide outline of one grade to its ECO stage
(``base_eco``, without the spare groups) with the release 1.4 flow and the
release 1.5 RTL at commit ``d38e3f5``, in a scratch worktree, and measured it
with ``signoff run --only power`` over the workload window and with ``--only
slack,clocks,electrical``. The figures are the typical corner's, in mW, and
``scripts/power_breakdown.py`` split them. The measures were judged on these
routed layouts rather than at placement with the workload's activity, as the
plan asked: a wide layout took three to four minutes to its ECO stage, and the
sign-off's power check, which annotates the workload's activity, reads only a
routed layout with its extracted parasitics, so no placement-stage figure was
made. The release 1.4 figures are those
of run ``power-baseline-1.4``.

Clock gates
-----------

The six gates alone, with the flow of release 1.4:

=========================  ==========  ==========  ==========  ==========
mW                         1.4, 140    1.5, 140    1.4, 160    1.5, 160
=========================  ==========  ==========  ==========  ==========
total                      43.269      40.868      49.200      46.212
SRAMs                      19.089      18.977      21.831      21.678
logic                      24.180      21.891      27.369      24.534
logic against 1.4          .            -9.5%       .           -10.4%
register file              1.255       0.110       1.465       0.104
coefficient port           0.626       0.039       0.662       0.038
capture                    1.136       0.859       1.366       1.041
=========================  ==========  ==========  ==========  ==========

The register file and the coefficient port lost almost all of their power,
since their gates are open in 4% and 0.1% of the window. The FFT's share
moved by less than the tree's noise between two builds, so its three gates
are judged by their registers in run ``power-1.5``. The gates alone leave the
140 MHz layout 0.13 mW above its aim, so the flow had to add to them.

Power recovery after the tree
-----------------------------

``repair_timing -recover_power 100 -setup_margin 0.4`` after the post-tree
repair of the 140 MHz layout resized 1,865 cells down and 217 up. The logic
fell by only 0.17 mW (21.891 to 21.718), while the signed-off setup slack
fell from +0.814 to +0.173 ns. The narrow layouts need that slack (design
review, SG-2), so the step was not kept.

Slew aim of the clock tree
--------------------------

The tree builder aims the leaves at the libraries' pace, 83.6 ps at the slow
corner, well inside sign-off's 150 ps limit at the typical corner. A leaf at
that aim drives a short wire, so the tree needs many large buffers. With
``-max_slew 0.15`` (slow corner) the leaves drive longer wires:

===========================  ==========  ==========  ==========
wide layout, 1.5 RTL         140, stock  140, 0.15   140, 0.20
===========================  ==========  ==========  ==========
clock buffers and inverters  1,239       1,167       1,081
clock network, mW            5.209       4.553       4.005
logic, mW                    21.891      21.218      20.646
logic against 1.4            -9.5%       -12.3%      -14.6%
setup, hold (ns)             +0.814,     +0.880,     +0.906,
                             +0.081      +0.057      +0.076
clock-pin slew, typical      not run     82.9 ps     93.8 ps
===========================  ==========  ==========  ==========

At 160 MHz the aim of 0.15 ns gave 1,075 clock cells, a clock network of
4.872 mW and 23.929 mW of logic (-12.6% against release 1.4), with setup
+0.609 ns, hold +0.080 ns and a typical clock-pin slew of 82.4 ps. The
SRAM clock pins kept their lead: 0.62 to 0.71 ns ahead of the register mean
at the slow corner in the 140 MHz layout at 0.15 ns (``scripts/check_clocks.tcl``),
against 0.63 to 0.73 ns in release 1.4. Every clock, slack and electrical
check passed in all four variants that were timed.

Release 1.5 takes the aim of 0.15 ns in both grades. It leaves the typical
slew near half the limit and the setup slack of the stock tree, and it gives
each grade more than 2 points over its aim, which the narrow layouts need
because they repair the wide netlist with less slack. The aim of 0.20 ns
saved another 0.57 mW but was not taken, to keep that margin in the clock
edges too.

Tree cells and repair on the release 1.4 netlist
------------------------------------------------

A second series rebuilt the 160 MHz wide layout of release 1.4 from its
placement with other tree and repair settings, to see where the tree spends
its power. It first reproduced release 1.4's ``base_eco`` byte for byte. All 59
``sg13g2_buf_8`` leaves and the ``sg13g2_buf_16`` trunk sat on the ungated
branches, where the tree pads the free registers' paths to match the gates'
branches, and a ``buf_8`` leaf drew 11.7 uW of internal power against 1.7 uW
for an ``inv_4`` leaf. Logic power in mW, over the same window:

=========================================  =====  =====  ==================  ============
tree and repair                            logic  clock  setup, hold (ns)    typical slew
=========================================  =====  =====  ==================  ============
release 1.4 as built                       27.36  5.95   +0.425, +0.060      57 ps
no x16 cells                               27.11  5.75   ECO +0.484, +0.044  not run
inverters x2 to x16                        27.05  5.73   ECO +0.359, +0.069  not run
``-max_slew 0.15``                         27.00  5.63   ECO +0.484, +0.074  not run
inverters, ``-max_slew 0.15``              26.76  5.37   ECO +0.473, +0.044  not run
inverters, ``-max_slew 0.18``              26.52  5.11   +0.254, +0.070      83 ps
inverters, ``-max_slew 0.2``               26.43  5.14   +0.425, +0.055      135.6 ps
inverters, 0.2, power recovery in the ECO  26.40  5.16   ECO +0.204, +0.139  not run
inverters, 0.2, hold margin 0.05 ns        26.42  5.14   ECO +0.493, +0.029  not run
=========================================  =====  =====  ==================  ============

"ECO" marks the ECO stage's own figures where no sign-off timing was run.
Inverters of x2 to x8 alone either missed the root (``CTS-0900``) or left
355 ps of slew at a register, and an ``sg13g2_inv_2`` sink buffer cut the SRAM
lead below 0.7 ns. Power recovery and a smaller hold margin saved 0.03 mW or
less each, and cost setup or hold.

Inverters with an aim of 0.2 ns saved the most, but left a typical
clock-pin slew of 135.6 ps against the limit of 150 ps and doubled the clock
skew (0.117 to 0.214 ns), and the aims between 0.15 and 0.2 ns moved setup by
up to 0.17 ns from one setting to the next. Release 1.5 keeps the default
cell list at 0.15 ns, which meets the aim in both grades with the edges near
half the limit.

Not checked in these runs: the narrow layouts, the spare groups, hold at
every corner and mode beyond the three checks named, DRC and LVS. The final
build (run ``signoff-1.5``) covers them.
