Sign-off of release 1.1
=======================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``ebc488f``. It rebuilt release 1.0 from commit ``c069b8e`` and found
both final DEFs equal to the released ones, applied the patch of release 1.1
to a copy of the release's RTL, synthesized it, made the functional ECO of
both released layouts (``runs/eco-1.1.rst``), signed both off with their
frozen tables against the release 1.0 layouts, and ran the own checks of both
layouts, the pin comparison, the tone-count check and the simulator runs.
Everything passed, in 56 minutes on 8 threads::

    SIGNOFF PASS tical: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 5 passed, 0 failed
    own checks of tical_narrow: 5 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    39 passed, 0 failed                      (make tones-check: 13 runs at 8, 16 and 24 tones)
    13 passed, 0 failed                      (make sim)

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), which now holds the figures of release
1.1. The wide patched DEF of this run is byte-identical to that of run
eco-repair-nets in the working tree (MD5 ``e7137ccb``); the narrow one has
MD5 ``0f9d48b8``. In full, the final DEFs of this run have the MD5 sums
``e7137ccbd928eb061175f7ef53b7bbd0`` (``tical``) and
``0f9d48b81d9a9d4c164be335f20fd050`` (``tical_narrow``), which the spare-cell
step of release 1.2 checks its start against.

The frozen check of each outline found no change to the ports, pins,
outline, placement or clock tree of its release 1.0 layout beyond the removed
cells that its table lists::

    frozen ports | 0 changes
    frozen placement | 0 changes
    frozen clock_tree | 0 changes
    frozen listed | 0 frozen.except names that match no change
    goals cells_added | 168 (at most 500)          (each outline)

``equiv`` proved each patched layout's netlist equal to the netlist of the
patched RTL, and ``rtl`` compared it with the RTL, with the points of the FFT
butterfly's products resting on 20,000 random cycles as in release 1.0.

=================================  ===============  ================
figure                             ``tical``        ``tical_narrow``
=================================  ===============  ================
setup slack, slow corner, ns       +0.899           +0.721
hold slack, fast corner, ns        +0.043           +0.062
shift setup slack, slow, ns        +1.664           +2.151
port register skew, ns             0.058            0.045
static IR drop                     0.09% (1.06 mV)  0.07% (0.84 mV)
power, typical corner, mW          37.6             37.3
placed cells                       49,697           49,474
utilization (own clock check)      53.9%            59.0%
clock insertion, slow, ns          1.551 to 1.684   1.476 to 1.559
DRC markers, LVS                   0, clean         0, clean
coverage, lines and branches       100%, 100%       100%, 100%
mutants, all and control           96.7%, 95%       96.7%, 95%
=================================  ===============  ================

The worst path of each clock group and the congestion of each layout are in
``runs/excerpts/signoff-1.1-tical.rst`` and
``runs/excerpts/signoff-1.1-tical_narrow.rst``, written by
``make layout-report`` from this run's parasitics. The testbench now has 13
runs in the simulator, with ``overrun``, and the tone-count check 39.

``make handoff`` then wrote and checked the views of both outlines in 5
minutes (run handoff-1.1): 33 and 35 items passed, the hand-off netlists are
proved equal to the RTL, and every timing model lies within 7.4 ps of the
block's own timing at 198 ports and every corner (worst at the hold of
``ring_in_data`` at the slow corner), against the tolerance of 0.010 ns.
