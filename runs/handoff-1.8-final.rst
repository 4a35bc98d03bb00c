Hand-off views of release 1.8, final build (run handoff-1.8-final)
==================================================================

This run is ``make handoff GRADE=140`` and ``make handoff GRADE=160``, each
followed by ``make handoff-compare``, in the clone of run
``signoff-1.8-final`` (commit ``a786c4f``), from that run's filled layouts.
The two grades ran side by side, beside the layout pictures, and took about
seven minutes. The views take their parasitics from the project's own
extraction with the fill, because the sign-off's extraction leaves the fill
out, and each corner's timing model is written in a session of its own.
Both grades passed, and both ``make handoff-compare`` runs ended with exit
status 0.

============================  =========  ================  =============  ====================
item                          ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
============================  =========  ================  =============  ====================
views checked                 40 of 40   42 of 42          40 of 40       42 of 42
netlist proof                 equal      equal             equal          equal
model, worst, slow corner     8.0 ps     7.9 ps            7.0 ps         7.8 ps
model, worst, typical corner  5.4 ps     4.7 ps            3.9 ps         4.7 ps
model, worst, fast corner     3.3 ps     2.4 ps            2.1 ps         2.3 ps
LEF against release 1.4       same       same              same           same
fill nets kept back           8,853      8,462             11,073         16,794
============================  =========  ================  =============  ====================

The equivalence checker proved each hand-off netlist equal to the RTL that
synthesis read::

    check_handoff equivalence: PASS tical.v EQUIVALENT (exit 0) and proved as it stands

The model check compares every arc of each corner's model with the block's
own timing of the filled layout, 792 figures on 198 ports, and allows
0.010 ns; the worst difference in every layout is a hold or setup figure of
a ``ring_in_data`` bit::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0080 ns at ring_in_data[1] ring_clk hold fall
    compare_timing_model: 3 corners, tolerance 0.010 ns, 0 failures

``make handoff-compare`` held each LEF to its record of release 1.4::

    compare_views: PASS 0 differences in the LEF size, pins or obstructions against the record; antenna data are listed only

The GDS of each layout is the filled GDS that the sign-off judged
(``6_final_fill.gds``), which the layers check held to the keep-out
clearances and the fuse-bank DRC to the stand-in (run ``signoff-1.8-final``).
These views replace those of run ``handoff-1.8``.

Not checked: the timing models against a top level, and the views'
parasitics against a floating-fill extraction, since the own extraction
grounds the fill.
