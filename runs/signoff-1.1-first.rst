First sign-off of release 1.1
=============================

This run, signoff-1.1-first, is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``4f79916``. It rebuilt release 1.0 from commit ``c069b8e`` and found
both final DEFs equal to the released ones, applied the patch of release 1.1
to a copy of the release's RTL, synthesized it, made the functional ECO of
both released layouts (``runs/eco-1.1-first.rst``), signed both off with their
frozen tables against the release 1.0 layouts, and ran the own checks of both
layouts, the pin comparison, the tone-count check and the simulator runs.
Everything passed, in 51 minutes on 8 threads::

    SIGNOFF PASS tical: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 5 passed, 0 failed
    own checks of tical_narrow: 5 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    39 passed, 0 failed                      (make tones-check: 13 runs at 8, 16 and 24 tones)
    13 passed, 0 failed                      (make sim)

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), which now holds the figures of release
1.1. A sign-off of the same wide layout in the working tree before this run,
without ``--record``, passed 31 checks with the record check comparing the new
figures with those of release 1.0 within its tolerance. Both patched final
DEFs of this run are byte-identical to those of that working tree (MD5
``caa5bda1`` wide, ``ffb76464`` narrow).

The frozen check of each outline found no change to the ports, pins,
outline, placement or clock tree of its release 1.0 layout beyond the removed
cells that its table lists::

    frozen ports | 0 changes
    frozen placement | 0 changes
    frozen clock_tree | 0 changes
    frozen listed | 0 frozen.except names that match no change
    goals cells_added | 186 (at most 500)          (tical)
    goals cells_added | 171 (at most 500)          (tical_narrow)

``equiv`` proved each patched layout's netlist equal to the netlist of the
patched RTL, and ``rtl`` compared it with the RTL (383 of 19,692 points of
the FFT butterfly's products rest on 20,000 random cycles, as in release 1.0).

=================================  ===============  ================
figure                             ``tical``        ``tical_narrow``
=================================  ===============  ================
setup slack, slow corner, ns       +0.899           +0.721
hold slack, fast corner, ns        +0.074           +0.081
shift setup slack, slow, ns        +1.636           +2.121
port register skew, ns             0.058            0.045
static IR drop                     0.09% (1.06 mV)  0.07% (0.84 mV)
power, typical corner, mW          37.6             37.3
placed cells                       49,715           49,477
utilization (own clock check)      53.9%            59.0%
clock insertion, slow, ns          1.550 to 1.682   1.477 to 1.561
DRC markers, LVS                   0, clean         0, clean
coverage, lines and branches       100%, 100%       100%, 100%
mutants, all and control           96.7%, 95%       96.7%, 95%
=================================  ===============  ================

The worst path of each clock group and the congestion of each layout are in
``runs/excerpts/signoff-1.1-first-tical.rst`` and
``runs/excerpts/signoff-1.1-first-tical_narrow.rst``, written by
``make layout-report`` from this run's parasitics. The testbench now has 13
runs in the simulator, with ``overrun``, and the tone-count check 39.

Its ECO buffered released paths during repair (``runs/eco-1.1-first.rst``),
so release 1.1 was signed off again by run signoff-1.1 after the fix.
``make handoff`` on this run's layouts passed (33 and 35 items, every timing
model within 7.4 ps of the block's timing), and its ``signoff run --release``
runs were stopped unfinished when the fix was made.
