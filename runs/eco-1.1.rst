Functional ECO of release 1.1
=============================

Release 1.1 refuses window words past the 256th (design review, V11-1). The
change was made as an ECO of both released layouts of release 1.0, in run
``signoff-1.1``: ``make signoff`` in a clean clone of commit ``ebc488f``. An
earlier run of the same flow, eco-1.1-first, had let repair buffer released
paths; this run holds every net that no new cell touches during repair.

Release base
------------

The ECO flow rebuilt release 1.0 from the files of commit ``c069b8e`` in
``build/release`` with that commit's own make, in about 3 minutes on 8
threads. Both final DEFs equal the released ones, so the start of each ECO is
exactly the released layout::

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
nothing were removed, with their buffers and antenna diodes.

Layout
------

The new cells were placed at the mean place of the cells on their nets and
legalized with every start cell locked. Repair could then size only the new
cells and buffer only the nets of new cells. Only nets whose pins changed or
moved lost their wires and were routed again, then antennas were checked
(none) and the rows filled. The ECO of each outline took under 20 seconds,
and its report and GDS stream about a minute.

================================================  ==================  ==================
figure                                            ``tical``           ``tical_narrow``
================================================  ==================  ==================
cells of the new cones                            167                 167
cells removed (old cones, buffers and diodes)     133                 127
cells added (cones and repair)                    168                 168
repair buffers                                    1 (fanout)          1 (fanout)
cells moved, cells resized                        0, 0                0, 0
nets routed again, the ECO's count                265                 267
nets whose wires differ, the sign-off's count     430                 424
================================================  ==================  ==================

The sign-off counts more nets than the ECO rerouted, because the router also
moved wires of neighbouring nets. No start cell moved or changed size, and
the frozen check found no change to the ports, pins, outline, placement or
clock tree of either release 1.0 layout beyond the listed removals.

Timing before and after
-----------------------

Before is release 1.0 (runs signoff-release and signoff-both, whose layouts
are byte-identical to the start); after is run ``signoff-1.1``.

================================  =============  =============  =============  =============
figure                            ``tical`` 1.0  ``tical`` 1.1  narrow 1.0     narrow 1.1
================================  =============  =============  =============  =============
setup slack, slow corner, ns      +0.899         +0.899         +0.721         +0.721
hold slack, fast corner, ns       +0.043         +0.043         +0.062         +0.062
power, typical corner, mW         37.6           37.6           37.3           37.3
static IR drop                    0.09%          0.09%          0.07%          0.07%
DRC markers, LVS                  0, clean       0, clean       0, clean       0, clean
================================  =============  =============  =============  =============

Every figure of release 1.0 holds within a picosecond, and the worst setup and
hold paths of both outlines are the ones of release 1.0: the inverse DFT
into the alignment multiplier (setup) and ``scan_in[1]`` into
``u_peak.candidate_level[19][11]`` (hold) in the wide layout, the FFT
butterfly's product (setup) and ``scan_in[0]`` into
``u_peak.candidate_level[26][14]`` (hold) in the narrow one. The fanout
buffer sits on a net that the new cones load, and no released path took a
buffer. Power rose by under 0.1%.

The new cones have ample slack. ``make patch-paths`` times the 42 register
inputs with the sign-off's parasitics:

=====================================  ===============  ================
worst path into the patch's registers  ``tical``        ``tical_narrow``
=====================================  ===============  ================
setup, slow corner                     +2.006 ns        +1.933 ns
hold, fast corner                      +0.250 ns        +0.257 ns
=====================================  ===============  ================

The worst path of each clock group and the congestion of both layouts are in
``runs/excerpts/signoff-1.1-tical.rst`` and
``runs/excerpts/signoff-1.1-tical_narrow.rst``.

Not run: no gate-level simulation of the patched netlist beyond the
sign-off's own (``gatesim`` on each layout), and no check that the removed
cells match the old cones cell by cell beyond the frozen check, whose list of
removals matches every change.


Checks of the ECO flow seen failing
-----------------------------------

Each stop of the flow was run once on a bad input, in a scratch clone of
``9f52a60`` (run eco-flow-faults):

* A release MD5 of ``tical`` given as ``0123456789abcdef...``::

      release: FAIL tical final DEF has MD5 73408db4a34a1c6ae5a0a61bb24172e4, the release has 0123456789abcdef0123456789abcdef

* A comment added to ``rtl/tical_regs.sv``::

      eco: FAIL rtl/ differs from the release's RTL with the patches in eco/

* One netlist compared with itself::

      changed_points: FAIL the checker ended with exit 0, not with a list of differences

* No frozen table committed yet::

      eco: FAIL signoff/tical.frozen.toml differs from this ECO's; make eco-frozen OUTLINE=tical writes it

The last two were seen while the flow was written, in the working tree.
