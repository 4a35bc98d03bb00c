Release 1.0
===========

Release 1.0 hands Lauter-TICAL to chip integration as a hard macro in two
outlines of one netlist. Both are delivered until the floorplan owner approves
the outline change for the east neighbour. The figures come from commit
``c069b8e``, which run ``signoff-release`` rebuilt from a clean clone.


What the release delivers
-------------------------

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
-----------------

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
---------------------------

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
------------------

On a clean checkout of the release commit, with the tools that
``tools/README.rst`` lists::

    make signoff     # both outlines to GDS, both sign-offs, every own check
    make handoff     # the views of both outlines, checked

``make signoff`` takes about 50 minutes on 8 threads and ``make handoff``
about a minute.
