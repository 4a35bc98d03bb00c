First narrow outline
====================

The narrow outline was built for the first time in a clone of commit
``b9c559e``, with the wide layout of the same clone as its start, and judged
by the full sign-off of ``tical_narrow``. The floorplan took 1 s, placement
17 s and the rest of the flow to the ECO stage about a minute on 8 threads.
The sign-off took 16 minutes.

::

    Narrow: wide layout with 203 signal pins, 8 SRAMs, 9 placement blockages
    Narrow: 203 pins placed, 66 of them moved with the east edge
    Narrow: die 1700.64 x 1137.78 um, free area 1324793 um2, utilization 54.7% (58.5% with the start database's cells), keep-out 364.32 x 287.28 um
    FAIL  frozen       2 of 3 items passed, 180 s
            fail logic: 1528 changes: u_coef_out.coef_data[0] (its logic differs from remap18427.Y, remap18429.Y on), ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tical_narrow: run once with --record, and commit it
    SIGNOFF FAIL tical_narrow (not signed off): 29 passed; failed: frozen, record

Every other check passed, DRC and LVS included. The frozen logic check
failed because setup repair rebuilt cones of logic. The start database holds
no ``remap`` cell, the database after detailed placement holds 134 and the one
after the tree 285, all made by ``repair_timing`` after placement and after
the tree. A rebuilt cone is a logic change, which the outline change does not
allow (specification, section Outline change). The narrow floorplan now
stores the router's setting that keeps the logic in the database (the hook
``KEEP_LOGIC_TCL``, see ``tools/``), so that every later step of the variant
only sizes and buffers. The record check needs a first
run with ``--record``.

The second build (clone of ``244cce8``) placed no ``remap`` cell, and
``signoff run signoff/tical_narrow.toml --only frozen,equiv`` passed both
checks (the frozen check in 32 s).

=============================  ==============  ==============
figure                         first build     logic kept
=============================  ==============  ==============
setup slack at placement, ns   +0.83           +0.82
ECO stage setup, hold, ns      +0.938, +0.063  +0.731, +0.068
remap cells in the final       285             0
global-route congestion        475, 95%        572, 94%
detailed-routing violations    0               0
sign-off setup, hold, ns       +0.927, +0.049  see signoff-both
frozen check                   fail (logic)    pass
=============================  ==============  ==============

The congestion figures are the total overflow against the reduced capacity
of the global router's layer adjustments and the fill of its tightest gcell
against what detailed routing can use. Less than 0.1% of the die is above
100% in both builds.


Paths and congestion of the first build
---------------------------------------

.. include:: excerpts/narrow-first.rst
