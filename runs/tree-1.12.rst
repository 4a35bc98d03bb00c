Clock network of tical_narrow_160 after release 1.11 (run tree-1.12)
====================================================================

Release 1.11's ``tical_narrow_160`` draws 4.461 mW in its clock network with
fill against release 1.8's 4.381 mW, the figure that release 1.10 made its
target. This record holds the check that now fails on it, release 1.8's
layout built again beside it, where the two trees differ, and four tree
measures. None of them brings the figure down; the target stays pending.

Method
------

Every build ran on one machine at seven threads, as ``make signoff`` builds
a grade. ``make grade GRADE=160`` of commit ``37c28b9`` (release 1.11's
layouts and the tests added since) gave the reference; each measure changed
only the tree step of ``tical_narrow_160`` in a copy of that build folder, and
``make grade-layout OUTLINE=tical_narrow GRADE=160`` built it again from its
placement to the filled layout. Power is the sign-off's power check alone
(``signoff run signoff/tical_narrow_160.toml --only power``) for the
workload's activity, then ``make -f scripts/fill_analysis.mk fill-power
GRADE=160 OUTLINE=tical_narrow FILLED=1`` with ``FILL_CLOCK_REPORT`` set, which
writes each clock network cell's power; ``scripts/clock_tree_report.tcl``
gave each cell's level and load count. The same was done for release 1.8 in
a checkout of ``a786c4f``.

The check
---------

``make -f scripts/fill_analysis.mk fill-clock`` (commit ``8884fd5``, part
of ``make signoff``'s fill analysis) holds each layout's clock network with
fill to its stated figure: 4.851, 4.196, 5.082 and 4.381 mW for ``tical``,
``tical_narrow``, ``tical_160`` and ``tical_narrow_160``. On the rebuilt
release 1.11 layout (power with fill 45.540 mW, clock network 4.461 mW, both
as in run ``signoff-1.11``) it fails::

    fill-clock: tical_narrow_160 clock network with fill 4.461 mW, stated figure 4.381 mW FAIL
    fill_compare: FAIL tical_narrow_160: the clock network with fill draws 0.080 mW more than its stated figure

On ``tical_160`` of the same build it passes::

    fill-clock: tical_160 clock network with fill 4.682 mW, stated figure 5.082 mW PASS

``make signoff`` therefore exits 1 on the current tree until
``tical_narrow_160``'s figure is met.

Release 1.8 against release 1.11
--------------------------------

Built again from ``a786c4f``, release 1.8's ``tical_narrow_160`` gives its
release figures exactly: power with fill 45.189 mW, clock network 4.381 mW.
Both trees drive 5,988 ``clk`` sinks (the bin-256 logic of release 1.10 adds
no register) and 66 ``ring_clk`` sinks, with the same settings; the
placements differ with the netlist.

==================================  ==================  ==================
tree step                           release 1.8         release 1.11
==================================  ==================  ==================
``clk`` cells, leaf cells           1,039, 816          999, 803
``clk`` latency at the slow corner  0.804 to 1.552 ns   0.774 to 1.507 ns
``clk`` tree wire                   135,356 um          130,345 um
``ring_clk`` cells, latency         28, 0.876 ns        27, 0.773 ns
==================================  ==================  ==================

By clock domain, power with fill at the typical corner over the workload's
running section, mW (each gate's domain is the tree behind it):

=================================  ===========  ============  ========
domain                             release 1.8  release 1.11  change
=================================  ===========  ============  ========
``clk`` before any gate            1.332        1.392         +0.060
FFT datapath gate                  1.524        1.569         +0.045
readout gate                       0.327        0.354         +0.027
``ring_clk``                       0.185        0.207         +0.023
solver gate                        0.333        0.293         -0.039
peak gate                          0.315        0.275         -0.041
other domains, the gate cells      0.365        0.371         +0.006
total                              4.381        4.461         +0.080
=================================  ===========  ============  ========

The change is spread over the domains, both ways, as a new placement's tree
moves. Where release 1.11 draws more, its tree uses larger cells at the
same places: in the ungated ``clk`` tree four ``sg13g2_buf_16`` at level 7
(0.165 mW) where release 1.8 had four ``sg13g2_buf_8`` (0.137 mW), and
55 of ``ring_clk``'s 66 sinks hang on eight ``sg13g2_buf_16`` (0.077 mW),
where release 1.8 had twelve ``sg13g2_buf_8`` leaves (0.067 mW). At the tree step every
register's clock arrives at 1.5 to 1.6 ns and every SRAM's at 0.81 to 0.85
ns: the SRAMs' 0.7 ns lead sets the register tree's depth (eleven levels).

Measures
--------

Each was chosen from the breakdown above; its expected effect was stated
before the build.

- None (release 1.11 rebuilt): clock network with fill 4.461 mW, power with
  fill 45.540 mW.
- SRAM clock pins on a branch of their own from the clock port (release
  1.8's first measure, ``flow/cts_pre.tcl`` of commit ``fb8af16``).
  Expected: less padding behind the lead; run ``tree-1.8`` had estimated 4
  to 6% less on two narrow 160 MHz placements. Built: 5.696 mW, 46.815 mW.
- A tree of buffers alone, no inverters. Expected: the opposite of release
  1.11's inverter tree (4.664 mW), since 868 of the 1,026 tree cells are
  inverters. Stopped at the tree step: 1,033 cells and 1.09 to 1.85 ns of
  latency, deeper than the reference; not built further.
- The non-default rule on every level but the register nets, in place of
  the upper half. Expected: less coupling to the fill, which adds 0.176 mW
  to this tree; taking the rule off the upper half had drawn 0.016 mW more
  in run ``power-1.11``. Built: 4.442 mW, 45.570 mW.
- The tree builder's copies of clock gates. Expected: shorter gated trees.
  Refused by the router: no effect while the narrow layout keeps the wide
  layout's logic (its frozen check asks for that logic).
- Leaf cells of drive 2 to 8 only, with the rule on every level. Expected:
  release 1.8's smaller leaves where release 1.11 has ``sg13g2_buf_16``.
  Built: 4.714 mW, 45.832 mW.

The SRAM branch put 1,056 cells on ``clk`` with 0.815 to 1.573 ns of
latency: the lead was still built behind the registers' tree. The rule on
every level took 0.020 mW out of the clock network, but the changed routes
took 0.103 mW more repair-buffer power, so the total rose by 0.029 mW. The
smaller leaves made a deeper tree (twelve levels, 0.915 to 1.691 ns) that
drew more in the solver, peak and FFT datapath domains and less in the
ungated tree (1.293 against 1.392 mW).

Weighed, not built
------------------

- A functional ECO of release 1.8's ``tical_narrow_160`` with the release
  1.10 RTL change. The rebuild above shows that its tree meets 4.381 mW
  exactly, with no margin; the ECO keeps the tree and its 5,988 sinks but
  reroutes the changed cones and the scan chains of release 1.11's wide
  layout, and the fill, the ECO stage and the activity of the new RTL then
  move the figure by amounts of the same size as the spread between builds,
  in either direction. The narrow flow would also have to start from a
  build of ``a786c4f``. It was not started in this run.
- Fill kept back from the clock wires on their own layer: 0.027 mW in
  ``tical_narrow`` in run ``power-1.8``, less than the excess, and Metal3 of
  this layout already lies 0.17 points below its global minimum.

Result
------

No measure met 4.381 mW. The layout, the flow and the pending row
``clock-tical_narrow_160`` stay as in release 1.11, and the new check
fails on the layout, so ``make signoff`` exits 1 until the figure is met.
