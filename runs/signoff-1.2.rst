Sign-off of release 1.2
=======================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``f2d41d1``. It rebuilt release 1.0 from commit ``c069b8e`` and found
both final DEFs equal to the released ones, made the functional ECO of
release 1.1 and found both patched DEFs equal to those of release 1.1, added
the spare cells to both (``runs/spares-1.2.rst``), signed both off with their
frozen tables against the release 1.1 layouts, and ran the own checks of both
layouts, the pin comparison, the tone-count check and the simulator runs.
Everything passed, in 54 minutes on 8 threads::

    SIGNOFF PASS tical: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 6 passed, 0 failed
    own checks of tical_narrow: 6 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    36 passed, 0 failed                      (make tones-check: 12 runs at 8, 16 and 24 tones)
    12 passed, 0 failed                      (make sim)

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), which now holds the figures of release
1.2. Without ``--record`` the check fails on this layout, as a first run on
the same spares showed (``runs/spares-1.2.rst``): the spares add 2.2% of cell
area against the 2% that the check allows. The final DEFs have the MD5 sums
``20fc0e7779424d893645b5a9ba48830e`` (``tical``) and
``ba66acb52309a1bb9692f56203d363cf`` (``tical_narrow``), the same as in a
working copy that built them with 6 threads.

The frozen check of each outline found no change to the ports, pins,
outline, placement, clock tree or logic of its release 1.1 layout beyond the
spares, which its table names by their prefix::

    frozen ports | 0 changes
    frozen placement | 0 changes
    frozen clock_tree | 0 changes
    frozen logic | 0 changes
    frozen listed | 0 frozen.except names that match no change
    goals cells_added | 1400 (tical), 1380 (tical_narrow), each equal to the plan

``equiv`` proved each layout's netlist equal to the netlist of release 1.1,
6,046 of 6,046 registers and every output, with the spares in the layout
and not in the reference. It needed no entry for them, and neither did
``structure``, which found no unread input, undriven net or constant output.

=================================  ===============  ================
figure                             ``tical``        ``tical_narrow``
=================================  ===============  ================
setup slack, slow corner, ns       +0.899           +0.721
hold slack, fast corner, ns        +0.043           +0.062
shift setup slack, slow, ns        +1.664           +2.151
port register skew, ns             0.057            0.045
static IR drop                     0.09% (1.06 mV)  0.07% (0.84 mV)
power, typical corner, mW          37.6             37.3
leakage, typical corner, uW        10.54            10.46
placed cells                       51,097           50,854
utilization (own clock check)      55.1%            60.3%
clock insertion, slow, ns          1.552 to 1.685   1.476 to 1.560
DRC markers, LVS                   0, clean         0, clean
coverage, lines and branches       100%, 100%       100%, 100%
mutants, all and control           96.7%, 95%       96.7%, 95%
=================================  ===============  ================

Against release 1.1 (run signoff-1.1), the setup slack of ``tical`` moved by
-0.01 ps and its hold slack by +0.02 ps, and those of ``tical_narrow`` by
-0.29 ps and +0.01 ps, all within the 5 ps allowed.

The worst path of each clock group and the congestion of each layout are in
``runs/excerpts/signoff-1.2-tical.rst`` and
``runs/excerpts/signoff-1.2-tical_narrow.rst``, written by
``make layout-report`` from this run's parasitics. The testbench has 12 runs
in the simulator, and the tone-count check 36.

``make handoff`` then wrote and checked the views of both outlines in 5
minutes (run handoff-1.2): 37 and 39 items passed, four more than in release
1.1 for the spare-cell list and the leakage of each corner's model. The
lists hold 1,400 and 1,380 spares, each equal to its DEF in cell and place.
The hand-off netlists, which hold the spares, are proved equal to the RTL.
Every timing model lies within 7.4 ps of the block's own timing at 198 ports
and every corner (worst at the hold of ``ring_in_data`` at the slow corner),
against the tolerance of 0.010 ns, and carries the block's leakage (wide:
47.3 uW slow, 10.5 uW typical, 24.0 uW fast).
