Development of the power measures (run power-1.5-dev)
=====================================================

These runs judged the release 1.5 measures on the wide layouts before the
final build. Each built the wide outline of one grade to its ECO stage
(``base_eco``, without the spare groups) with the release 1.4 flow and the
release 1.5 RTL at commit ``d38e3f5``, in a scratch worktree, and measured it
with ``signoff run --only power`` over the workload window and with ``--only
slack,clocks,electrical``. The figures are the typical corner's, in mW, and
``scripts/power_breakdown.py`` split them. The release 1.4 figures are those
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

Not checked in these runs: the narrow layouts, the spare groups, hold at
every corner and mode beyond the three checks named, DRC and LVS. The final
build (run ``signoff-1.5``) covers them.
