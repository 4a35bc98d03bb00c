Sign-off of release 1.9, first builds (run signoff-1.9)
=======================================================

Release 1.9 changes the RTL (the offset flag takes bin 256) and bounds the
two handshake crossings of the register ring in the constraints, so all four
layouts were built again with ``make signoff SIGNOFF_RECORD=--record`` in
clean clones. This record covers the builds before the final one, at a
handshake bound of 0.8 ns (a longest ``clk`` period of 12.8 ns). The final
build at 1.25 ns is run ``signoff-1.9-final``.

Stopped tries
-------------

The first try (commit ``18de8f1``) bounded the synchronizers' whole first
flip-flops. ``scan_en`` reaches the scan-enable pin of the same flip-flop
through its mid-cycle ``clk`` budget, so the bound also fell on that pin, and
the placement's repair reported it as the worst endpoint::

    0 |  0 | ... | -3.329 | -5.3 | 11 | u_ring_node.u_acknowledge_sync.stage$_DFF_PP0_/SCE

The run was stopped during placement, and the bound was moved to the data
pins (``dde5c08``). At placement with the router's estimate both crossings
then kept +0.11 ns.

The second try (``dde5c08``) was stopped after ``tical``'s ECO stage. The
stage judged its margin on the worst slack of the design, which the
request and acknowledge crossings now set at about 0.07 ns. It left the
power recovery out and ran all three repair rounds::

    eco: before setup 0.075 ns (margin 0.50 ns), hold 0.065 ns, 1401 slew, capacitance or fanout misses
    eco: no power recovery, worst setup 0.075 ns is not above the aim of 0.55 ns
    eco: round 2, setup 0.074 ns below the margin or hold 0.065 ns
    eco: round 3, setup 0.074 ns below the margin or hold 0.065 ns

The ECO stage now judges its margin without the two handshake endpoints
(``31ad242``), and repairs and reports them as before.

Build at a 0.8 ns bound
-----------------------

The third try is a clean clone of ``75463d8``. It ran to the end in 119
minutes and ended with exit status 2::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_correlation: PASS 4 figures within 0.01 ns of the sign-off          (each layout)
    check density: FAIL placed cells 768388 um2 (58.0% of the free area), 65.1% of the 1180644 um2 outside keep-out and halos
    own checks: 1 of 2 outlines and the pin comparison and the constraints check failed     (grade 160)
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)
    EXIT 2 after 7158 s

The release sign-offs of ``tical`` and ``tical_160`` (``signoff run
signoff/LEVEL.toml --release -j 2``) passed with 30 items each; those of the
narrow layouts were stopped when the bound was changed.

Every layout met the 0.8 ns bound, but with little to spare. With the fill,
the own timing found the crossings to be the worst paths of every layout, at
+0.068, +0.102, +0.065 and +0.073 ns:

=============================  =========  ================  =============  ====================
figure                         ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
=============================  =========  ================  =============  ====================
setup slack, sign-off, ns      +0.074     +0.104            +0.068         +0.078
worst setup with fill, ns      +0.068     +0.102            +0.065         +0.073
power with fill, mW            40.044     39.942            45.242         45.498
logic power with fill, mW      21.067     20.972            23.540         23.810
=============================  =========  ================  =============  ====================

That is below the 0.2 ns of setup slack with fill that every layout keeps,
so that a metal-only change or the chip's coupling has room, and a crossing
that grows by 0.07 ns would void the stated range. The bound was therefore
set to 1.25 ns, which holds the ring timing up to a ``clk`` period of 12.5 ns
(``86d7b0e``). With the fill analysis anchored to a worst slack of 0.07 ns,
the fill stage also kept back fill from only 1,124 nets in ``tical``.

The own floorplan check of ``tical_narrow_160`` failed: its placed cells
take 65.1% of the area outside the keep-out and halos, against the
floorplan guide's 65%. The new RTL adds about 580 synthesized cells (43,120
against release 1.8's 42,537 in ``tical``). The other three layouts stayed
within it. The same check fails in the final build (run
``signoff-1.9-final``).

The hand-off of this build (``make handoff`` of both grades, after the clock
report's fixes ``cb16425`` and ``3e4d1e0`` were taken into the clone) passed
in both grades and was used to try ``handoff-clocks`` and ``make
clock-figures``. The clock figures found the models' ``coef_data[0]`` arc
twice, once with an ``sdf_cond``, and now take the larger (``c32c758``).
None of its figures is used in the documents.
