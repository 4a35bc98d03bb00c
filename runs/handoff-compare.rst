Hand-off views against the previous release
===========================================

A metal-only release must leave the block's abstract as it was, so that the
top can take the new views without rework. ``make handoff-compare`` holds the
hand-off folders of both outlines to those of the previous release and prints
what changed. You give it the folder that holds the previous release's
``tical/`` and ``tical_narrow/``::

    make handoff-compare HANDOFF_PREVIOUS=/path/to/previous/handoff

It compares ``$(HANDOFF_ROOT)/tical`` and ``$(HANDOFF_ROOT)/tical_narrow``
with their namesakes, one outline after the other, with
``scripts/compare_views.py``.

===========================  ==========================================================  ===========
view                         compared                                                    on change
===========================  ==========================================================  ===========
``tical.lef``                macro name and size                                         fails
\                            every pin: direction, use, shape class, layers and shapes   fails
\                            antenna data of every pin                                   reported
\                            obstructions, merged and XORed layer by layer               reported
``tical_CORNER.lib``         cell area and ``cell_leakage_power``                        reported
\                            capacitance, rise, fall and maximum capacitance of each     reported
                             pin, beyond 0.1 fF
\                            every table of every arc, largest difference per arc type   reported
                             and each arc beyond 1 ps
``tical.v``                  cell count by master, instances, declared nets, the pins    reported
                             that each net connects, assignments
===========================  ==========================================================  ===========

An arc is named by its pin, its related pin and its timing type, with the
early clock-to-output arcs (those with an ``sdf_cond``) kept apart. Two tables
of an arc are compared at the index points of both, each interpolated as
Liberty defines it, so a table whose load axis moved with the pin's own
capacitance is still compared point for point. The figures are converted to
ps, fF and uW from each file's own units.

The target fails when a size or pin differs in either outline (exit 1 of
the script), and when a view is missing or cannot be read (exit 2). Every
statement of the LEF and every group inside an arc must be known to the
script, so a shape or table that it cannot read stops it instead of being
skipped. Both outlines are compared before the target fails.


Release 1.1 against release 1.2 (run handoff-compare-1.1-1.2)
-------------------------------------------------------------

The run took the views of release 1.1 (``rel11b_build``) and release 1.2
(``rel12_build``) from the release builds, with ``HANDOFF_ROOT`` set to the
latter. It passed in 10 s. The abstracts are equal in size, pins and
obstructions::

    compare_views: lef: size 1820.64 x 1137.78 um in both
    compare_views: lef: 205 pins with the same direction, use, layers and 257 shapes
    compare_views: lef: antenna data differ on 2 pins: coef_data[60], smp_data[29]
    compare_views: lef: obstruction Metal1: same, 1966825.930 um2
    ...
    compare_views: PASS 0 differences in the LEF size or pins; timing and netlist differences are reported only

The netlists differ by the spares alone: 1,400 and 1,380 instances and 350 and
345 tie nets are new, 15 masters gain 70 (69) cells each and ``sg13g2_tielo``
gains 350 (345). No net of release 1.1 connects other pins in release 1.2.

The models are not equal in timing. The runs of release 1.2 checked only
that no pin and no area changed, and the area is the die's in both. Release
1.1's models carry no leakage, so that figure is new. Pin capacitance and arc
tables move by up to a few fF and about 29 ps:

=================================  =====================  =====================
figure, slow / typical / fast      ``tical``              ``tical_narrow``
=================================  =====================  =====================
leakage in 1.2, uW                 47.31 / 10.54 / 23.96  46.99 / 10.47 / 23.81
pins beyond 0.1 fF                 16 / 16 / 16           13 / 13 / 11
largest pin change, fF             2.70 / 2.40 / 2.12     4.33 / 3.86 / 3.40
                                   (``scan_in[7]``)       (``scan_in[3]``)
setup, largest change, ps          +26.4 / +15.1 / +8.7   +28.9 / +17.6 / +11.0
hold, largest change, ps           -21.2 / -12.2 / -7.0   -26.1 / -15.9 / -9.9
clock to output, largest, ps       +10.8 / +6.1 / +3.4    +22.1 / +12.4 / +7.4
clock tree path, largest, ps       +2.41 / +0.25 / +0.15  +0.22 / +0.14 / +0.09
arcs beyond 1 ps, of 408           103 / 67 / 48          137 / 107 / 80
=================================  =====================  =====================

The largest setup and hold changes are at ``ring_in_data[3]`` from
``ring_clk`` in ``tical`` and at ``smp_data[12]`` from ``clk`` in
``tical_narrow``, both at the rise constraint. The nets inside the block
changed. In the slow SPEF of ``tical``, 2,423 of the 50,106 nets of release
1.1 have another total capacitance in release 1.2 (by more than 0.01 fF, up
to 5.6 fF), as counted from the two files with a short script that is not in
the repository. The port nets themselves did not change
(``ring_in_data[3]``: 2.212 fF in both). The spare step routed 350 new tie
nets into the finished layout, which is the likely cause, but the routes
were not compared. The sign-off of release 1.2 judged these layouts, so the
new figures are signed off. A top that kept release 1.1's models must take
the new ones.


Release 1.2 against itself
--------------------------

With both folders on release 1.2 (the untouched outline of the runs below),
every figure is equal. Each arc type reports ``largest difference none`` or
0.000 ps, and every corner gives ``408 arcs compared, 0 beyond 1 ps``.


A development netlist of release 1.3 (run handoff-compare-dev13-netlist)
------------------------------------------------------------------------

The views of release 1.3 were not made, because ``make handoff`` is left to
the release build. To see the netlist comparison on the change, the flow's
``6_final.v`` of a development build of ``base_metal`` and ``narrow_metal``
was put in place of ``tical.v`` in copies of release 1.2's folders. The
output names exactly the nets of each change record::

    handoff-compare: tical
    compare_views: netlist: 51105 instances became 51105, 50310 declared nets became 50311
    compare_views: netlist: cell count changed for 0 masters
    compare_views: netlist: 1 nets only in the current netlist: u_ring_node.main_sync_rst_n
    compare_views: netlist: 5 nets of both netlists connect other pins: net11637, net15504, net16538, spare_g31_tie_3, spare_g31_tie_4

In ``tical_narrow`` the same lines name ``net11812``, ``net11816``,
``net15695``, ``spare_g30_tie_3`` and ``spare_g30_tie_4``, and also the
antenna diode ``ANTENNA_1`` on ``net11433``. That diode is in the DEF of
both releases. The flow's ``6_final.v`` leaves it out, while the hand-off
netlist, which is written from the database, holds it, so this line comes
from the stand-in and not from the change.


A moved pin (run handoff-compare-moved-pin)
-------------------------------------------

A copy of release 1.2's wide LEF with ``clk`` moved 0.48 um east along the
north edge (MD5 ``4e06cc646eb867a185890f2681079a0a``), compared with release
1.2, fails the wide outline and passes the narrow one::

    compare_views: FAIL lef pin shapes of clk: Metal2 rect (606.62 1136.98 606.82 1137.78) became Metal2 rect (607.1 1136.98 607.3 1137.78)
    compare_views: FAIL 1 differences in the LEF size or pins; timing and netlist differences are reported only
    ...
    make: *** [.../flow/handoff.mk:170: handoff-compare] Error 1


Views that cannot be read (run handoff-compare-unreadable)
----------------------------------------------------------

Each of these fails the target. Where a view cannot be read, the script
stops that outline with exit 2.

==================================================  =================================================================
fault                                               line
==================================================  =================================================================
no ``HANDOFF_PREVIOUS``                             ``handoff-compare: FAIL set HANDOFF_PREVIOUS to the folder of the
                                                    previous release's views``
``HANDOFF_PREVIOUS=/nonexistent``                   ``handoff-compare: FAIL no folder /nonexistent``
narrow ``tical_typ_1p20V_25C.lib`` removed          ``FAIL missing or empty .../tical_narrow/tical_typ_1p20V_25C.lib``
wide fast model cut at 300,000 bytes                ``FAIL .../tical/tical_fast_1p32V_m40C.lib ends inside a group``
wide LEF with ``NETEXPR "x" ;`` in every pin        ``FAIL .../tical/tical.lef: cannot read "NETEXPR "x" ;"``
==================================================  =================================================================


Spare list of release 1.3 (run spare-list-1.3)
----------------------------------------------

``tical_spares.csv`` gains two columns when the flow passes the change
record. ``used`` gives the release that used a spare and ``drives`` the net
of its output. Both are empty for a free spare. Without a record the list is
written as before, and on the development layouts of release 1.3 it is
byte for byte release 1.2's list, since no spare moved::

    spare_list: spare_g31_and2_1 used in release 1.3, drives u_ring_node.main_sync_rst_n
    spare_list: 1400 spares in 70 groups, 1 used, from build/dev13/tical/6_final.def to build/lists/tical_used.csv

    instance,cell,x_um,y_um,orient,group,used,drives
    spare_g31_and2_1,sg13g2_and2_1,473.760,570.780,FS,spare_g31,1.3,u_ring_node.main_sync_rst_n

In ``tical_narrow`` the used spare is ``spare_g30_and2_1`` at (377.76,
559.44) um. The list stops when the record does not match the DEF pin by
pin, as with the narrow record on the wide layout or the wide record on
release 1.2's layout::

    spare_list: FAIL spare_g31_and2_1 in .../base_spare/6_final.def does not match build/metal/tical/record.json: A on spare_g31_tie_3, recorded on net11637; B on spare_g31_tie_4, recorded on net16538; X on no net, recorded on u_ring_node.main_sync_rst_n

``check-handoff`` reads both forms of the list. Its new item ``spare use``
holds each used spare to the DEF (every input on a net that the design
drives, the listed net driven by the spare alone and loaded by the design)
and every free spare too (neither driven by the design nor driving it).
Release 1.2's views with their own DEF pass all 38 items, with the RTL item
comparing the checkout with the synthesized release 1.3 RTL, as the target
now does. On copies of release 1.2's folders with the 1.3 list and the
development DEF, both outlines pass the spare items::

    check_handoff spare use: PASS 1 used: spare_g31_and2_1 in 1.3 drives u_ring_node.main_sync_rst_n (2 loads), the other 1399 reach no design net

The other items of those runs judged release 1.2's views against the
development DEF and are no result. The ``parasitics source`` item failed, as
it must, because release 1.2's sign-off did not read that DEF, and the narrow
run was given the wide outline by the hand-made command line.


Bad spare lists (run spare-list-faults)
---------------------------------------

Each of these fails the ``spare use`` item on the wide outline. The lines
below are, in order, those of release 1.2's list (without the used columns)
against the 1.3 DEF, of the 1.3 list with ``drives`` set to ``net11637``, of
the 1.3 list with ``spare_g31_or2_1`` also marked used, and of the 1.3 list
against release 1.2's DEF::

    check_handoff spare use: FAIL spare_g31_and2_1 is listed free but connects to load_slew11645/X, fanout16850/X
    check_handoff spare use: FAIL spare_g31_and2_1 drives u_ring_node.main_sync_rst_n, listed net11637
    check_handoff spare use: FAIL spare_g31_or2_1/A is on spare_g31_tie_0, which the design does not drive; spare_g31_or2_1/B is on spare_g31_tie_1, which the design does not drive; spare_g31_or2_1 drives no net, listed spare_g31_or2_1_X; spare_g31_tielo_0 is listed free but connects to spare_g31_or2_1/A
    check_handoff spare use: FAIL spare_g31_and2_1/A is on spare_g31_tie_3, which the design does not drive; spare_g31_and2_1/B is on spare_g31_tie_4, which the design does not drive; spare_g31_and2_1 drives no net, listed u_ring_node.main_sync_rst_n; spare_g31_tielo_3 is listed free but connects to spare_g31_and2_1/A

A ``used`` entry that is not a release number (``yes``) makes the row
unreadable, which fails the ``spare list`` item instead.


Not checked
-----------

- The views of release 1.3 have not been made, so neither the comparison of
  release 1.3 with release 1.2 nor the new equivalence reference
  (``build/metal/synth``) has run. Both wait for ``make handoff`` on the
  release build.
- The GDS, the SPEF files, the SDC files and the spare list are not compared
  between releases. The mask check holds the GDS to release 1.2.
- Changed obstructions, antenna data, pin capacitance and timing never fail
  the comparison, whatever their size. The tolerances only sort what is
  listed.
- Arcs are matched by name. Two arcs of the same pin, related pin and type
  are told apart by their order in the file only.
- The spare list's ``drives`` column is checked against the DEF, not against
  the change record, which ``check-spares`` of the own checks reads.
