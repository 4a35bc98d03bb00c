Clock trees and power of release 1.8
====================================

Release 1.7's 160 MHz layouts drew more clock network power than release
1.6's, 5.247 against 5.082 mW in ``tical_160`` and 5.434 against 4.347 mW in
``tical_narrow_160`` with fill, and ``tical_160`` kept only 0.035 mW of
headroom on the release 1.5 power aim. This record breaks release 1.7's power
down by class against release 1.6, finds where the trees' power went, and
states what each measure was expected to save before the layouts were built
again (design review, TF-2 and TF-3).

Release 1.7 against release 1.6
-------------------------------

Power with fill at the typical corner over the workload's running section, in
mW, from the own fill analysis of the clean builds of runs ``signoff-1.6`` and
``signoff-1.7`` (``scripts/power_classes.py``). The classes are those of
release 1.5's record.

================  =========  ================  =============  ====================
class, 1.7 - 1.6  ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
================  =========  ================  =============  ====================
clock network     -0.016     -0.006            +0.165         +1.087
registers         -0.015     -0.094            +0.043         -0.012
repair buffers    -0.075     -0.028            +0.007         -0.050
other logic       -0.022     +0.065            +0.003         -0.074
logic             -0.128     -0.062            +0.218         +0.952
SRAMs             -0.003     +0.000            +0.002         -0.003
================  =========  ================  =============  ====================

Every class but the clock network moved by less than the 0.1 mW spread
between builds. Higher repair margins did not raise the repair buffers'
power. The 160 MHz clock networks alone moved beyond it.

Where the tree power went
-------------------------

The own power script, run with each release's workload activity, wrote the
power of every clock network cell (``FILL_CLOCK_REPORT``), and
``scripts/clock_tree_report.tcl`` gave each cell's level and fanout. In
``tical_narrow_160``:

==========================  ===============  ===============
                            release 1.6      release 1.7
==========================  ===============  ===============
clock network with fill     4.347 mW         5.434 mW
tree levels, clk            5 to 10          8 to 15
``sg13g2_buf_16``           31, 0.839 mW     85, 1.601 mW
``sg13g2_buf_8``            29, 0.590 mW     123, 1.022 mW
cells with one load         50, 0.401 mW     106, 0.877 mW
SRAM clock arrival          0.81 ns          0.95 ns
register mean arrival       1.64 ns          1.78 ns
==========================  ===============  ===============

The tree is built with the SRAMs' 0.7 ns lead as skew, so every register is
clocked about 0.7 ns after the SRAM branches. In release 1.7 the SRAM
branches hung from the bottom of a trunk of seven levels (two in release
1.6), and the registers followed them 0.14 ns later, with larger cells on
each level and twice the padding cells. ``tical_160`` shows the same with
less weight (133 against 61 ``sg13g2_buf_16``). Nothing in the floorplan
asks for the deeper trunk: rebuilt from release 1.6's and release 1.7's
placements with the same settings, the tree builder gives the same trees
again, so the placement of release 1.7 decided it.

Estimate at the tree step
-------------------------

The tree builder's own power figure, with the clock's activity propagated
through every gate as if it were open, said that a tree without the SRAM
lead would draw 22% less, which the sign-off did not confirm. The estimate
used below sets the workload activity of the last sign-off on every pin whose
name the new netlist keeps (registers, gates, logic), leaves the tree's own
cells to the propagated clock and sums the clock network cells at the slow
corner on placement wires. On release 1.6's and 1.7's placements it gives
3.461 and 4.320 mW for ``tical_narrow_160`` (+0.86, against +1.09 mW signed
off with fill) and 4.062 and 4.163 mW for ``tical_160`` (+0.10, against
+0.165), so it orders trees as the sign-off does.

Measures tried
--------------

Each was built at the tree step of a placement and estimated as above.
Saving is against the same placement's tree with release 1.7's settings.

=======================================  ==============  =====================  =================
measure                                  placement       estimate, mW           SRAM lead, ns
=======================================  ==============  =====================  =================
SRAM clock pins on a branch of their     1.7 narrow 160  4.320 to 4.069         0.69 to 0.76
own from the clock port, the lead        1.7 wide 160    4.163 to 3.784         0.72 to 0.77
built behind it                          1.8 wide 160    3.918 to 4.287         0.68 to 0.71
                                         1.8 narrow 160  3.918 to 3.778         0.73 to 0.76
                                         1.8 wide 140    3.503 to 3.891         0.70 to 0.74
SRAM pins hung on the built register     1.7 narrow 160  tool's own figure      0.47 to 0.91
tree afterwards, at the tap nearest      1.7 wide 160    only, -22%             0.42 to 1.06
their aim
slew aim of 0.20 ns in place of 0.15     1.8 wide 160    3.918 to 3.607         0.69 to 0.75
                                         1.8 narrow 160  3.918 to 3.455         0.69 to 0.77
                                         1.8 wide 140    3.503 to 3.168         0.69 to 0.77
=======================================  ==============  =====================  =================

The SRAM branch took power out of release 1.7's unlucky trees but put it back
on two of the three new placements, so it was built into a first set of
layouts and dropped. Hung on the built tree, the SRAM pins could not be given
an even lead, because the trunk nets that arrive early enough are full (the
kit's fanout limit of 8) or far away, and a lead of 0.42 ns takes a third of
the 256x48 read's margin at 6.25 ns. The slew aim takes 8 to 12% out of every
buffer tree at the same lead, so the buffer trees of release 1.8 aim at 0.20
ns at the slow corner (``CTS_MAX_SLEW``). The narrow 140 MHz tree of
inverters keeps 0.15 ns, because it already exceeds its aim (the tree builder
builds it for 1.6 times the limits) and drew 4.091 mW in release 1.7 against
4.096 mW in release 1.6. Expected savings before the build, scaled from the
estimate to the typical corner with fill: about 0.4 mW in ``tical_160``, 0.5
mW in ``tical_narrow_160`` and 0.4 mW in ``tical``.

Power recovery against new implementations
------------------------------------------

Design review TF-3 asks for new implementations with the lower margins or a
power-recovery ECO, whichever costs less power. Every layout of release 1.8
is a new implementation for its tree, and the ECO stage can in addition give
the setup slack above the layout's margin plus 0.05 ns back for power
(``ECO_RECOVER_POWER``). On the new ``tical_160`` before spares and fill, the
sign-off's power without fill was 45.999 mW without the recovery and 45.840
mW with it (1,292 cells sized down, three hold buffers added, setup 0.606 to
0.391 ns, hold 0.050 to 0.083 ns). The recovery is therefore on in every
layout. It never takes out hold buffers, clock network cells or port
buffers, hold is repaired afterwards with 0.02 ns on the functional paths and
again with scan_en free on the scan paths, and a second round repairs setup
again where the routes of the changed nets took the layout below its margin
(the first build of ``tical_160`` ended at 0.269 ns against 0.40).
