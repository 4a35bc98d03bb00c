Hand-off views of release 1.6 (run handoff-1.6)
===============================================

This run is ``make handoff GRADE=140`` and ``make handoff GRADE=160``, each
followed by ``make handoff-compare``, in the clone of run ``signoff-1.6``
(commit ``0433f3f``), from that run's filled layouts. The views of each
layout take their parasitics from the project's own extraction with the
fill, because the sign-off's extraction leaves the fill out (record of the
extraction with fill). The slow and fast SPEF files carry their corner's
scale in the capacitance unit (1.12 and 0.88 pF), as the sign-off's do. Both
grades passed.

============================  =========  ================  =============  ====================
item                          ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
============================  =========  ================  =============  ====================
views checked                 40 of 40   42 of 42          40 of 40       42 of 42
netlist proof                 equal      equal             equal          equal
model, worst, slow corner     7.8 ps     7.7 ps            7.4 ps         7.8 ps
model, worst, typical corner  4.2 ps     3.8 ps            3.8 ps         4.5 ps
model, worst, fast corner     1.6 ps     1.8 ps            2.1 ps         2.0 ps
model, ``coef_ready``         0.8 ps     0.5 ps            0.6 ps         0.2 ps
LEF against release 1.4       same       same              same           same
============================  =========  ================  =============  ====================

Each grade's views are the filled GDS with its no-fill marks (the file that
the sign-off judged, ``6_final_fill.gds``), the LEF, the Liberty model of
each corner, the netlist with and without supply pins, the SPEF of each
corner with the fill, the functional and shift constraints and the spare
list, in ``build/grade_140/handoff/`` and ``build/grade_160/handoff/``. The
netlists hold no fill. The equivalence checker proved each hand-off netlist
equal to the RTL that synthesis read, ``tical_narrow``'s new netlist
included::

    equivalence: PASS
    check_handoff equivalence: PASS tical.v EQUIVALENT (exit 0) and proved as it stands

The model check compares every arc of each corner's model with the block's
own timing of the filled layout, with the same parasitics, 792 figures on
198 ports, and allows 0.010 ns. The worst difference is again a hold figure
of a ``ring_in_data`` bit::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0078 ns at ring_in_data[5] ring_clk hold fall
    compare_timing_model: 3 corners, tolerance 0.010 ns, 0 failures

``make handoff-compare`` held each LEF to its record of release 1.4, and the
fill changed neither its size, pins nor obstructions::

    compare_views: PASS 0 differences in the LEF size, pins or obstructions against the record; antenna data are listed only

Not checked: the timing models against a top level, and the views'
parasitics against a floating-fill extraction, since the own extraction
grounds the fill.
