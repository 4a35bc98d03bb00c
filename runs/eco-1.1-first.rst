First functional ECO of release 1.1
===================================

Release 1.1 refuses window words past the 256th (design review, V11-1). The
change was made as an ECO of both released layouts of release 1.0, in run
``signoff-1.1-first``: ``make signoff`` in a clean clone of commit
``4f79916``. Both outlines were signed off, but the ECO's repair had buffered
released paths, so the flow was changed at ``ebc488f`` and run eco-1.1
replaced this one (see the end of this record).

Release base
------------

The ECO flow rebuilt release 1.0 from the files of commit ``c069b8e`` in
``build/release`` with that commit's own make, in 3 minutes on 8 threads.
Both final DEFs equal the released ones, so the start of each ECO is exactly
the released layout::

    release: tical final DEF equals the release (MD5 73408db4a34a1c6ae5a0a61bb24172e4)
    release: tical_narrow final DEF equals the release (MD5 0bfd3c03395d558658b62da3daa2dc1c)

Patch
-----

``eco/window_overrun.patch`` was applied to a copy of the release's RTL, the
copy was found equal to ``rtl/``, and synthesis with the release's settings
gave 42,435 cells against the release's 42,791. The synthesis restructured
more than the change, so the netlists were compared register by register
rather than cell by cell::

    changed_points: 42 of 19724 compare points differ
    eco_patch: 42 registers touched, 167 cells and 167 nets in their cones, 76 boundary inputs

The 42 registers are the window pointer (8), the load count (8),
WINDOW_ERROR, the window write strobe, and the window write address (8) and
data (16) registers. WINDOW_VALID is not among them: with the new store
condition its next state is the same function of the registers as before.
No register was needed, because WINDOW_ERROR already existed, so no scan
chain changed and the scan-shift check runs on the release's chains.

The cones of the 42 register inputs, 167 cells (44 inverters, 28 a22oi, 16
o21ai, 15 buffers and 64 others), were copied from the new netlist into each
released database under the prefix ``eco11_``. Each changed register input
was moved onto its new cone, and the gates of the old cones that then drove
nothing were removed.

Layout
------

The new cells were placed at the mean place of the cells on their nets,
legalized with every start cell locked, and repaired with every start cell
untouchable. Only nets whose pins changed or moved lost their wires and were
routed again, then antennas were checked (none) and the rows filled. The
ECO of each outline took under 20 seconds, and its GDS stream about a
minute.

================================================  ==================  ==================
figure                                            ``tical``           ``tical_narrow``
================================================  ==================  ==================
cells of the new cones                            167                 167
cells removed (old cones, buffers and diodes)     133                 127
cells added (cones and repair)                    186                 171
repair buffers                                    2 (fanout, slew)    1 (fanout)
hold buffers                                      17                  3
cells moved, cells resized                        0, 0                0, 0
nets routed again, the ECO's count                300                 272
nets whose wires differ, the sign-off's count     468                 429
================================================  ==================  ==================

The sign-off counts 468 and 429 nets where the ECO rerouted 300 and 272,
because the router also moved wires of neighbouring nets. No start cell moved
or changed size, and the frozen check found no change to the ports, pins,
outline, placement or clock tree of either release 1.0 layout beyond the
listed removals.

The repair touched paths outside the patch. The fanout and slew buffers sit
on nets that gained loads from the new cones, but every hold buffer went onto
a path that the patch did not change: 15 on data inputs of the capture SRAMs
and 2 on scan inputs in the wide layout, 2 on a stage SRAM input and 1 on a
scan input in the narrow one. Within the ECO's own timing, which loads both
corners in one session, these paths read below the ECO's hold margin of
0.03 ns, although the sign-off of release 1.0 had them above +0.043 ns. They
are legal repairs and raised the hold slack of both layouts, but a hold margin
of 0 in the ECO would have left the released paths as they were. This is
what the flow changed after this run.

Timing before and after
-----------------------

Before is release 1.0 (runs signoff-release and signoff-both, whose layouts
are byte-identical to the start); after is run ``signoff-1.1-first``.

================================  =============  =============  =============  =============
figure                            ``tical`` 1.0  ``tical`` 1.1  narrow 1.0     narrow 1.1
================================  =============  =============  =============  =============
setup slack, slow corner, ns      +0.899         +0.899         +0.721         +0.721
hold slack, fast corner, ns       +0.043         +0.074         +0.062         +0.081
power, typical corner, mW         37.6           37.6           37.3           37.3
static IR drop                    0.09%          0.09%          0.07%          0.07%
DRC markers, LVS                  0, clean       0, clean       0, clean       0, clean
================================  =============  =============  =============  =============

Setup is unchanged at the slow corner: the worst path of each outline is the
same as in release 1.0 (``u_readout`` inverse DFT into the alignment
multiplier wide, the FFT butterfly's product narrow). Hold rose in both
outlines, because the ECO's hold buffers lengthened the paths that were worst
in release 1.0 (``scan_in[1]`` to ``u_peak.candidate_level[19][11]`` wide,
``scan_in[0]`` to ``u_peak.candidate_level[26][14]`` narrow). The worst hold
paths are now ``scan_in[2]`` to ``u_fft.u_butterfly.high_product[0][20]``
wide and ``u_fft.window_ram_address[1]`` to the window SRAM's address narrow.

The new cones have ample slack. ``make patch-paths`` times the 42 register
inputs with the sign-off's parasitics:

=====================================  ===============  ================
worst path into the patch's registers  ``tical``        ``tical_narrow``
=====================================  ===============  ================
setup, slow corner                     +2.135 ns        +1.926 ns
hold, fast corner                      +0.247 ns        +0.258 ns
=====================================  ===============  ================

The setup path runs from the ring address register ``u_ring_node.address[5]``
through the register decode to ``u_regs.window_count[6]`` in both outlines.
The worst path of each clock group and the congestion of both layouts are in
``runs/excerpts/signoff-1.1-first-tical.rst`` and
``runs/excerpts/signoff-1.1-first-tical_narrow.rst``.

What was not run: no gate-level simulation of the patched netlist beyond
the sign-off's own (``gatesim``, 24 items passed on each layout), and no
separate check that the ECO's removed cells match the old cones cell by cell
beyond the frozen check's list, which matches every change.

Fix
---

At ``ebc488f`` the ECO makes every net that no new cell touches untouchable
during repair, as every start cell already was, so repair can buffer only the
nets of the new cells. A margin of 0 alone was tried first on the wide
layout and still gave 2 hold buffers on a capture SRAM input. With the nets
held, the wide ECO added 168 cells (the cones and one fanout buffer), and a
sign-off of slack, electrical, frozen and equivalence on that layout passed
with setup +0.899 ns and hold +0.043 ns, the figures of release 1.0. Run
eco-1.1 is the ECO of release 1.1 with this fix.
