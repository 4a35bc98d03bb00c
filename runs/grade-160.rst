Synthesis, placement and closure of the 160 MHz grade (run grade-160-dev)
=========================================================================

This is the first build of the 160 MHz grade, ``make -f flow/flow.mk
grade-layout GRADE=160`` for each outline on the settings of commit
``8959e94`` (wide on 8 threads, narrow on 4), followed by ``make grade-signoff``
of both levels and ``make group-paths`` at placement and on the final layouts.
It decided the grade's settings: synthesis at 6.05 ns, a setup margin of
0.2 ns in the wide repair and 0.05 ns in the narrow one, and the spare
groups placed after the ECO stage. The clean build of run ``signoff-1.4``,
on 8 threads in both outlines, gave the same final DEFs byte for byte (MD5
``cef9b49f65a9b96fe636814f88c4f8bd`` wide and
``6a519d1ae8a8fbe678580ea5eee5ef88`` narrow), so every layout figure here is
also the release's.


Synthesis
---------

Synthesis reads the functional constraints with ``CLK_PERIOD_NS`` set to
6.05 ns, 0.2 ns below the grade's period, because the narrow outline can
only size and buffer the wide grade's netlist, and at 140 MHz it ended
0.18 ns behind the wide outline (design review, SG-2).

=================================  =================  ==================
figure                             release 1.3 RTL    160 MHz grade
                                   at 7.142 ns        at 6.05 ns
=================================  =================  ==================
cells without the SRAMs            42,422             43,284 (+2.0%)
registers                          6,046              6,046
cell area, um2                     633,946            638,966 (+0.8%)
synthesis estimate of the slack    +0.10 ns           +0.09 ns
latest path                        readout cycle to   solver operation to
                                   inverse DFT sum    skew numerator
=================================  =================  ==================

The grade's cell area with scan flip-flops is 726,983 um2, 49.9% of the
fixed free area (49.8% for release 1.3), so the outline of the 140 MHz
freeze holds it with no change.


Placement
---------

The floorplan step placed the pins, SRAMs, keep-out and grid of release 1.3:
``compare_pins.py`` found every pin of the wide placed DEF identical to the
release 1.3 wide layout. Placement with scan stitching and setup repair took
30 s. The worst path of each group at the slow corner, with placement
estimates, ideal clocks and the SRAM clock pins 0.7 ns early:

========================  ===============  =================
group                     ``tical_160``    ``tical_narrow_160``
========================  ===============  =================
readout inverse DFT       +0.747           +0.680
readout alignment         +0.715           +0.686
butterfly multiply        +0.722           +0.675
solver multiply           +0.710           +0.656
solver divide             +0.737           +0.629
main reset tree           +1.493           +1.499
``coef_ready`` enable     +0.794           +0.747
sample bus inputs         +1.990           +2.038
coefficient outputs       +1.945           +2.014
SRAM reads                +0.651           +0.624
SRAM inputs               +3.131           +3.143
========================  ===============  =================

Every group had positive slack at placement, above 10% of the period, so
routing went ahead with no change. The narrow outline lost 0.03 ns at
placement, since the keep-logic setting lets its repair only size and
buffer.


Routing and the ECO stage
-------------------------

Global routing of the wide grade left 466 tracks of overflow on 199 gcell
edges after repair, 399 of them on Metal2, with the tightest gcells at the
east end of the capture channel, against 456 in the release 1.0 build of the
same floorplan. Detailed routing cleared it with no
violation. The ECO stage found nothing to repair in either outline::

    eco: before setup 0.481 ns, hold 0.059 ns, 0 slew, capacitance or fanout misses    (tical_160)
    eco: before setup 0.362 ns, hold 0.041 ns, 0 slew, capacitance or fanout misses    (tical_narrow_160)
    eco: nothing to repair

The spare groups then added 70 groups of 20 cells (2.83% of the placed
cells) in the wide and 68 (2.71%) in the narrow outline, and moved the
worst slack by less than 2 ps.

The worst path of each group on the final layouts, with the sign-off's
slow-corner parasitics and the propagated tree, against release 1.3:

========================  ==============  ===============  =================
group                     ``tical`` 1.3   ``tical_160``    ``tical_narrow_160``
========================  ==============  ===============  =================
readout inverse DFT       +0.898          +0.424           +0.545
readout alignment         +0.898          +0.694           +0.578
butterfly multiply        +0.909          +0.513           +0.327
solver multiply           +0.902          +0.571           +0.551
solver divide             +1.009          +0.807           +0.625
main reset tree           +0.979          +1.490           +1.257
``coef_ready`` enable     +1.000          +0.700           +0.494
sample bus inputs         +2.587          +1.392           +1.758
coefficient outputs       +3.069          +1.757           +1.956
SRAM reads                +1.073          +0.438           +0.581
SRAM inputs               +4.285          +3.223           +2.771
========================  ==============  ===============  =================

The butterfly multiply is the narrow outline's worst path, as the review
predicted (SG-2), with 0.33 ns left instead of the predicted -0.17 ns. The
``coef_ready`` enable, which the review put at -0.05 ns in the narrow outline
(SG-3), has 0.49 ns, because the wide repair at 6.05 ns had already sized
the enable's tree. No setting holds that tree at the east pins: its buffers
stand with the 64 coefficient registers, 320 to 390 um west of the narrow
east edge, and only the port buffer is at the pin (x = 1,662 um). The 300 um
wire between them is in the 0.49 ns. The worst SRAM read
is a stage bank into the FFT's read register, with 0.44 ns in the wide
outline.


Sign-off of the development layouts
-----------------------------------

``signoff run`` of ``tical_160`` passed every check but ``record``, which
found no figures of the new level in ``runs/signoff.csv`` yet (a run with
``--record`` writes them). Setup slack was +0.425 ns and hold +0.060 ns at
6.25 ns, power 42.0 mW at the typical corner.

``tical_narrow_160`` first failed the frozen check on its logic::

    FAIL  frozen       2 of 3 items passed, 160 s
            fail logic: 68 changes: spare_g00_sdfrbpq_1 (added), spare_g01_sdfrbpq_1 (added), ...

The check counts the spare groups' flip-flops as added registers. They have
tied inputs and open outputs and were placed after the ECO stage, so the
narrow configuration excepts ``spare_g*_sdfrbpq_1`` with that reason (commit
``4311736``). The release 1.3 narrow layout needs no such entry, because its
frozen start already holds the spares.
