Release notes
=============

Lauter-TICAL is handed to chip integration as a hard macro in two outlines,
the wide ``tical`` and the narrow ``tical_narrow``, and since release 1.4 in
two speed grades, 140 MHz and 160 MHz. Both outlines are delivered until the
floorplan owner approves the outline change for the east neighbour. Release
1.4 is the current release.


Release 1.4
-----------

Release 1.4 adds a 160 MHz speed grade of both outlines, ``tical_160`` and
``tical_narrow_160``, for a digitizer of 1.28 GS/s. The grade is the RTL of
release 1.3 with ``clk`` at 6.25 ns, and it has its own synthesis, layouts and
timing models (specification, section Speed grades). The 140 MHz grade stays
as released in release 1.3. The figures come from commit
``3ae5195``, which run ``signoff-1.4`` rebuilt from a clean clone.

What did not change
~~~~~~~~~~~~~~~~~~~

No port, register, reset value or cycle count changed, and both grades are
made from the RTL of release 1.3 at ``TONES`` = 16. Clocks and modes keep
their names, and only the period of ``clk`` in mode ``func`` differs between
the grades. The port budgets in ns, the clock uncertainty and the derate are
those of release 1.3. Each outline of the 160 MHz grade has the die, SRAM
positions, keep-out, power grid and pins of its 140 MHz layout, so its LEF
has the same size, pins and obstructions and a chip floorplan takes either
grade.

The 140 MHz layouts of release 1.3 are rebuilt byte for byte
(``make metal-check``, run ``signoff-1.4``), and their
views are made from the same layouts as in release 1.3.

What was added
~~~~~~~~~~~~~~

The grade's ``clk`` period is 6.25 ns. Synthesis and the wide layout's repair
aim at about 6.05 ns, because the narrow layout can only repair and buffer the
wide netlist, and at 140 MHz it ended 0.18 ns behind the wide one (design
review, SG-2). The narrow layout is made from the wide grade's database after
scan stitching, as at 140 MHz. Each layout gets its own spare groups after its
ECO stage, and none of them is used, since the change of release 1.3 is part
of the grade's synthesized logic.

The constraints now set the ``clk`` period once, so that the clock, the
crossing and reset bounds and the scan input delays follow it (design review,
SG-1). The grade sets 6.25 ns, which gives 3.125 ns of scan input delay, and
the 140 MHz grade reads 7.142 ns as before.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - ``tical_160``
     - ``tical_narrow_160``
   * - setup slack, slow corner, ns
     - +0.425
     - +0.327
   * - hold slack, fast corner, ns
     - +0.060
     - +0.056
   * - setup slack of ``coef_ready``, slow, ns
     - +0.679
     - +0.546
   * - placed cells, spares included
     - 50,947
     - 51,488
   * - synthesized cells over free area
     - 49.9%
     - 54.9%
   * - spare groups, cells, share
     - 70, 1,400, 2.83%
     - 68, 1,360, 2.71%
   * - power, typical corner, mW
     - 42.0
     - 42.0
   * - static IR drop
     - 0.09% (1.13 mV)
     - 0.09% (1.08 mV)
   * - DRC, LVS
     - clean
     - clean

Views
~~~~~

``make handoff GRADE=160`` writes the views of the grade to
``build/grade_160/handoff/tical_160/`` and ``tical_narrow_160/``, with the
same file names and the cell ``tical``. The LEF of each outline keeps the
size, pins and obstructions of release 1.3, and only the antenna data differ,
on 201 pins of ``tical_160`` and 200 of ``tical_narrow_160``
(``make handoff-compare GRADE=160``, run ``handoff-compare-160``). The timing
models, SPEF, SDC, netlists, equivalence proof, GDS and spare list are the
grade's own (integration notes, section Delivered views). Every mask of the
grade is new.

Runs that sign it
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - result
   * - ``signoff-1.4``
     - ``make signoff`` on a clean clone:
       the final DEFs of releases 1.0 to 1.3 byte for byte, ``SIGNOFF PASS``
       for ``tical`` and ``tical_narrow`` (30 checks each), ``tical_160`` (29)
       and ``tical_narrow_160`` (30), the own checks 7 of 7 on all four layouts,
       both pin comparisons with release 1.3, ``check-period``, 36 tone-count
       runs and 12 simulator runs, in 106 minutes
   * - ``release-1.4``
     - ``signoff run --release`` on all four layouts:
       ``SIGNOFF PASS`` for ``tical`` (31 checks), ``tical_narrow`` (31),
       ``tical_160`` (30) and ``tical_narrow_160`` (31)
   * - ``handoff-1.4``
     - ``make handoff GRADE=160`` and ``make handoff-compare GRADE=160``:
       40 and 42 items pass with both equivalence proofs, every model figure
       within 0.010 ns of the block's own timing but the hold of
       ``coef_ready`` (54.9 ps wide, 29.3 ps narrow, pending), and the LEF's
       size, pins and obstructions equal to release 1.3's, with the antenna
       data listed
   * - ``grade-160-dev``
     - synthesis at 6.05 ns and placement of both outlines:
       43,284 cells (2.0% more than at 140 MHz), every unit group above
       0.62 ns of slack at placement, nothing for the ECO stage to repair, and
       the frozen check's count of the spare flip-flops, since excepted
   * - ``sdc-period``
     - own check ``check-period`` on the grade's constraints:
       fails the split setting of release 1.3 in all three views (crossing
       bounds at 7.142 ns, scan inputs at 3.571 ns) and passes the current
       constraints

Known limits
~~~~~~~~~~~~

* The 160 MHz grade is signed off at 6.25 ns alone, and its figures hold for
  that period.
* At 6.25 ns the read of the 256x48 keeps about 0.65 ns for its wire, and
  that margin rests on the kit's timing views of the SRAMs.
* The grade's utilization is reported and not held to a target.
* The grade's timing models ask for up to 54.9 ps (wide) and 29.3 ps
  (narrow) more hold at ``coef_ready`` than the block needs, beyond the
  0.010 ns that the hand-off's model check allows. The router's model takes
  a faster state-dependent arc of one cell on that path. The miss stands in
  the pending list, and the model is pessimistic for the top.
* The known limits of release 1.0 below still hold for both grades.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

On a clean checkout of the release commit, a clone with its history, with the
tools that ``tools/README.rst`` lists::

    make signoff                      # both grades to GDS, every sign-off and own check
    make handoff                      # the 140 MHz views, checked
    make handoff GRADE=160            # the 160 MHz views, checked
    make handoff-compare GRADE=160    # the 160 MHz abstracts held to the 140 MHz ones

To build the 160 MHz grade alone, run ``make grade GRADE=160``, then
``make grade-signoff OUTLINE=tical GRADE=160`` and the same with
``OUTLINE=tical_narrow``. It works in ``build/grade_160/`` and leaves the
140 MHz build as it is.


Release 1.3
-----------

Release 1.3 fixes the ring node's view of the main reset (design review,
finding V13-1). When ``rst_n`` fell, the node's copy of the main reset stayed
high for two more ``ring_clk`` edges, because only the ring domain's reset
cleared it. A frame for the node whose fourth byte arrived at one of those
edges returned ACCEPTED with NOT_READY clear, its request was withdrawn at the
next edge, and the next frame reported DROPPED, although no port may accept a
transfer while the logic behind it is in reset. The copy's clear is now the
AND of the ring domain's reset and ``main_rst_n``, so it clears at once and is
still released through its two flip-flops. The RTL change is
``eco/ring_reset.patch`` to the release 1.2 RTL. The figures come from commit
``fbaaee7``, which run ``signoff-1.3`` rebuilt from a clean clone.

What changed at the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port, register or reset value changed. One case of the ring's reset
behaviour changed (interface description, section Resets):

====================================  ==============================  ==============================
event                                 release 1.2                     release 1.3
====================================  ==============================  ==============================
a frame's fourth byte sampled at the  ACCEPTED with NOT_READY clear,  NOT_READY, not executed
first or second ``ring_clk`` edge     withdrawn at the next edge,
after ``rst_n`` falls                 DROPPED in the next frame
====================================  ==============================  ==============================

A frame whose fourth byte was sampled before the fall reached the node is
still accepted, withdrawn and reported DROPPED, and never executed. The
release after ``rst_n`` rises is unchanged.

The change in the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

Both layouts of release 1.2 take the change on a spare AND2, in the metal and
via layers alone (run ``metal-1.3``). The gate's inputs leave their tie nets
for a copy of the ring domain's reset and a copy of ``main_rst_n``, and its
output drives both clears of the synchronizer. Every cell, fill included,
stands where release 1.2 placed it, and the clock tree, the scan chains, the
pins and the outline are those of release 1.2.

=====================================  ======================  ======================
figure                                 ``tical``               ``tical_narrow``
=====================================  ======================  ======================
spare used                             ``spare_g31_and2_1``    ``spare_g30_and2_1``
group's distance from the flip-flops   89.1 um                 65.6 um
cells added, removed, moved, resized   0                       0
nets routed again                      6                       6
wire of the new clear net              90.5 um, Metal2-3       111.0 um, Metal2-3
setup slack, slow (1.2 and 1.3)        +0.899 ns               +0.721 ns
hold slack, fast (1.2 and 1.3)         +0.043 ns               +0.062 ns
=====================================  ======================  ======================

Masks
~~~~~

Six masks change in both outlines: Via1, Metal2, Via2, Metal3, Via3 and
Metal4. Via1 to Metal3 carry the new wires. Via3 and Metal4 only lose the
stubs that the changed nets no longer need. Every base layer, Metal1 and every
layer from Via4 up keep the masks of release 1.2 (own check ``check-masks``).

Views
~~~~~

The views are rebuilt from the release 1.3 layouts. The LEF is that of
release 1.2, since no pin, obstruction or size changed (``make
handoff-compare`` against the views of release 1.2). The models keep their
area, leakage and pin capacitance, and their arcs at the ring ports moved by
at most 4.2 ps and the minimum period of ``ring_clk`` by at most 11.1 ps, so a
top that was timed with the models of release 1.2 should read the new ones.
The netlists gain the net ``u_ring_node.main_sync_rst_n``.
``tical_spares.csv`` marks the used spare with the release and the net it
drives.

Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-1.3``        ``make signoff`` on a clean clone: release 1.0 rebuilt, patched to
                       release 1.1 and given the spares of release 1.2, each byte for
                       byte, the change of both outlines, ``SIGNOFF PASS`` for ``tical``
                       and ``tical_narrow`` (30 checks each, the frozen check against the
                       release 1.2 layout included), every own check of both layouts,
                       ``check-masks`` among them, the pin comparison, the tone-count
                       check and the simulator pass
``release-1.3``        ``signoff run --release`` on each layout: passed for both
``handoff-1.3``        ``make handoff``: the views of both outlines written and checked,
                       compared with those of release 1.2
``resets-1.3``         the ``resets`` run fails 48 of its checks on the release 1.2 RTL
                       and passes on the release 1.3 RTL in both simulators
=====================  ==================================================================


Release 1.2
-----------

Release 1.2 adds spare cells to both layouts of release 1.1 (design review,
finding V12-1), so that a logic change after the base layers are on a mask
set can be made in the metal and via layers alone. It is the last change to
the base layers before tapeout. The function, the ports and registers, the
timing of every released path, the clock tree and the scan chains are those
of release 1.1, and the netlist that synthesis made for release 1.1 stays the
reference of the equivalence check. The testbench's ``window`` run now also
holds the sequence of words past the 256th, so the runs of a release cover
the change of release 1.1 (finding V12-2). The figures come from commit
``f2d41d1``, which run ``signoff-1.2`` rebuilt from a clean clone.

What was added
~~~~~~~~~~~~~~

Each group holds 15 logic cells, one of each kind that the logic is mostly
made of, the scan flip-flop with reset among them, and five tie cells that
hold every input low. No output is connected. Every spare's name begins with
``spare_`` (specification, section Spare cells).

=====================================  ==============  ================
figure                                 ``tical``       ``tical_narrow``
=====================================  ==============  ================
groups                                 70              69
cells added, ties included             1,400           1,380
share of the placed cells              2.82%           2.79%
area of the spares                     17,270 um2      17,024 um2
worst reach, limit 150 um              145.8 um        148.2 um
leakage at the typical corner, 1.1     10.33 uW        10.26 uW
leakage at the typical corner, 1.2     10.54 uW        10.46 uW
cells removed, moved or resized        0               0
nets routed again                      558             609
=====================================  ==============  ================

The views gain ``tical_spares.csv``, the list of the spares with their
places, and every timing model now carries the block's leakage. No pin and
no area of the models changed.

Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-1.2``        ``make signoff`` on a clean clone: the release 1.0 layouts rebuilt
                       and patched to release 1.1 byte for byte, the spares of both,
                       ``SIGNOFF PASS`` for ``tical`` and ``tical_narrow`` (30 checks
                       each, the frozen check against the release 1.1 layout included),
                       every own check of both layouts, ``check-spares`` among them,
                       the pin comparison, the tone-count check and the simulator pass
``release-1.2``        ``signoff run --release`` on each spare-cell layout: passed for both
``handoff-1.2``        ``make handoff``: the views of both outlines written and checked
                       (37 and 39 items), the spare lists equal to the layouts, every
                       timing model within 7.4 ps of the block's own timing
``window-fold-1.0``    the ``window`` run fails 30 of its 25,812 checks on the release 1.0
                       RTL and passes on the current RTL in both simulators
=====================  ==================================================================


Release 1.1
-----------

Release 1.1 refuses window words past the 256th (design review, finding
V11-1). It is a functional ECO of both released layouts of release 1.0, not a
new implementation: the placement, the clock tree, the scan chains, the pins
and the outline of release 1.0 are kept, and only the logic of the changed
registers is new. The figures come from commit ``ebc488f``, which run
``signoff-1.1`` rebuilt from a clean clone.

What changed at the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port, register address or reset value changed. One rule of window loading
changed (interface description, section Window loading):

=====================================  ==============================  ==============================
event                                  release 1.0                     release 1.1
=====================================  ==============================  ==============================
WINDOW_DATA_HIGH write while           stores the word at the          refused: nothing is stored,
WINDOW_VALID is set                    pointer, adds it to the window  pointer, load count and window
                                       sum again, WINDOW_VALID stays   sum keep their values,
                                       set, WINDOW_ERROR unchanged     WINDOW_VALID stays set,
                                                                       WINDOW_ERROR is set
=====================================  ==============================  ==============================

Firmware that writes exactly 256 words after each WINDOW_ADDRESS write sees
no difference. A word too many, such as a retried ring frame, now shows in
STATUS.WINDOW_ERROR and leaves the window intact.

The ECO
~~~~~~~

The patched RTL was synthesized with the settings of release 1.0, and the
equivalence checker found the registers whose next state changed: the window
pointer and load count, WINDOW_ERROR, the window write strobe and the write
address and data registers, 42 in all. No register was added, since
WINDOW_ERROR already existed. Their fan-in cones were copied from the new
netlist into each released layout, the gates that then drove nothing were
removed, and the new cells were placed in free rows beside their nets with
every other cell locked. Repair could buffer only the nets of the new cells,
so no released path changed, and only the nets whose pins changed or moved
were routed again. Every figure of release 1.0 holds within a picosecond.

=================================  ==============  ================
figure (sign-off's frozen check)   ``tical``       ``tical_narrow``
=================================  ==============  ================
registers touched                  42              42
cells of the new cones             167             167
cells added, repair included       168             168
cells removed                      133             127
cells moved or resized             0               0
nets routed again                  430             424
=================================  ==============  ================

Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-1.1``        ``make signoff`` on a clean clone: the release 1.0 layouts rebuilt
                       byte for byte, the ECO of both, ``SIGNOFF PASS`` for ``tical``
                       and ``tical_narrow`` (30 checks each, the frozen check against
                       the release 1.0 layout included), every own check of both
                       layouts and the pin comparison pass
``release-1.1``        ``signoff run --release`` on each patched layout: passed for both
``handoff-1.1``        ``make handoff``: the views of both outlines written and checked
                       (33 and 35 items), every timing model within 7.4 ps of the
                       block's own timing
=====================  ==================================================================

=================================  ==============  ================
figure                             ``tical``       ``tical_narrow``
=================================  ==============  ================
setup slack, slow corner, ns       +0.899          +0.721
hold slack, fast corner, ns        +0.043          +0.062
static IR drop                     0.09%           0.07%
power, typical corner, mW          37.6            37.3
DRC, LVS                           clean           clean
=================================  ==============  ================

Known limits
~~~~~~~~~~~~

The known limits of release 1.0 below still hold, except that the timing
models are now compared with the block's own timing in every hand-off.

Building release 1.1 and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean checkout of commit ``ebc488f`` (a clone with its history, since
the ECO reads the release 1.0 commit from it), with the tools that
``tools/README.rst`` lists::

    make signoff     # release 1.0 rebuilt, the ECO of both outlines, both sign-offs, every own check
    make handoff     # the views of both outlines, checked

``make signoff`` first rebuilds release 1.0 from the files of commit
``c069b8e`` in ``build/release`` and stops unless both final DEFs equal the
released ones (MD5 ``73408db4`` wide and ``0bfd3c03`` narrow). To rebuild
release 1.0 alone, run ``make release-base``, or run ``make signoff`` and
``make handoff`` on a clean checkout of ``c069b8e``.


Release 1.0
-----------

Release 1.0 was the first hand-off, built from the RTL. The figures come from
commit ``c069b8e``, which run ``signoff-release`` rebuilt from a clean clone.


What the release delivers
~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====================  ============================================
outline           die, um                views in ``build/handoff/``
================  =====================  ============================================
``tical``         1,820.64 x 1,137.78    ``tical/``
``tical_narrow``  1,700.64 x 1,137.78    ``tical_narrow/``
================  =====================  ============================================

Each folder holds the GDS with the SRAM layouts merged, the LEF abstract with
the keep-out open below Metal5, Liberty timing models at the slow, typical and
fast corners, the netlist with and without supplies and the equivalence
proof, SPEF at the three corners, and SDC for the modes ``func`` and
``shift``. The integration notes describe the views, the pins of both
outlines, the keep-out, the supplies and the clocks.

The narrow outline is an ECO of the wide layout. It keeps the wide netlist
after scan stitching, adding only repair buffers, sizes, clock-tree cells,
tie cells, antenna diodes and fill, and its north, west and south pins have
exactly the wide coordinates.


Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-release``    ``make signoff`` on a clean clone: ``SIGNOFF PASS`` for ``tical``
                       (30 checks) and ``tical_narrow`` (31 checks, the frozen check
                       included), every own check of both layouts and the pin
                       comparison pass
``release-1.0``        ``signoff run --release`` on each final layout: passed for both
``handoff-release``    ``make handoff``: the views of both outlines written and checked
=====================  ==================================================================

The records are in ``runs/``. The main figures are:

=================================  ==============  ================
figure                             ``tical``       ``tical_narrow``
=================================  ==============  ================
setup slack, slow corner, ns       +0.899          +0.721
hold slack, fast corner, ns        +0.043          +0.062
static IR drop                     0.09%           0.07%
power, typical corner, mW          37.6            37.3
DRC, LVS                           clean           clean
=================================  ==============  ================


Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The block carries no metal fill, so alone it is under the kit's minimum
  density on Activ, Metal1 to Metal5 and TopMetal1 (run density). Chip fill
  must bring every layer to the kit's density rules over the block
  (integration notes, section Metal fill).
* Metal5 carries supply only in the core ring and over the SRAMs, because
  the grid generator could not join core-wide Metal5 straps to the rails.
* The SRAM paths and the SRAM clock lead rest on the kit's timing views of
  the SRAMs.
* The timing models were compared with the block's own timing at every port
  and corner after the release, and agree within 7.5 ps (run model-compare).
  They were not compared with flat timing of a top, and the LEF was not
  compared with the GDS shape by shape.
* Two mutant survivors remain, one equivalent and one outside the supported
  clock ratio, and the accumulator's saturation branch is tested by a unit
  testbench rather than by the top-level bench (tests guide, section
  Mutant survivors).
* The sign-off holds the static drop to 3% per rail. The block's derived
  share is 1%, which it meets but which no check enforces.


Building the views
~~~~~~~~~~~~~~~~~~

On a clean checkout of the release commit, with the tools that
``tools/README.rst`` lists::

    make signoff     # both outlines to GDS, both sign-offs, every own check
    make handoff     # the views of both outlines, checked

``make signoff`` takes about 50 minutes on 8 threads and ``make handoff``
about a minute.
