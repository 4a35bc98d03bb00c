Hand-off views of release 1.9 (run handoff-1.9)
===============================================

This run is ``make handoff GRADE=140`` and ``make handoff GRADE=160``, each
followed by ``make handoff-compare``, in the clone of run
``signoff-1.9-final`` (commit ``86d7b0e``), from that run's filled layouts.
The two grades ran side by side on seven threads each. The views take their
parasitics from the project's own extraction with the fill, and each
corner's timing model is written in a session of its own. The new step
``handoff-clocks`` timed each layout with the views' parasitics at the slow
and fast corner, and ``make clock-figures`` wrote the integration notes'
clock and timing-model tables from its reports and the models
(``doc/clock_figures.rst``, ``doc/model_figures.rst``). Both grades passed,
and both ``make handoff-compare`` runs ended with exit status 0.

============================  =========  ================  =============  ====================
item                          ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
============================  =========  ================  =============  ====================
views checked                 40 of 40   42 of 42          40 of 40       42 of 42
netlist proof                 equal      equal             equal          equal
model, worst, slow corner     6.3 ps     7.8 ps            7.1 ps         7.1 ps
model, worst, typical corner  6.8 ps     5.2 ps            4.0 ps         5.7 ps
model, worst, fast corner     3.5 ps     3.7 ps            2.5 ps         2.9 ps
LEF against release 1.4       same       same              same           same
fill nets kept back           9,536      8,390             15,970         16,839
request crossing, slow        0.687 ns   0.692 ns          0.690 ns       0.656 ns
acknowledge crossing, slow    0.739 ns   0.748 ns          0.741 ns       0.698 ns
============================  =========  ================  =============  ====================

The view check reads the two new bounds of the functional constraints::

    check_handoff sdc clock period: PASS func clk 7.142 ns, 5 set_max_delay at 7.142 ns in both modes and 9 scan input delays at 3.571 ns; both handshake synchronizers at 1.25 ns in func
    check_handoff sdc clock period: PASS func clk 6.25 ns, 5 set_max_delay at 6.25 ns in both modes and 9 scan input delays at 3.125 ns; no 7.142 or 3.571; both handshake synchronizers at 1.25 ns in func

The equivalence checker proved each hand-off netlist equal to the RTL that
synthesis read::

    check_handoff equivalence: PASS tical.v EQUIVALENT (exit 0) and proved as it stands

The model check compares every arc of each corner's model with the block's
own timing of the filled layout, 792 figures on 198 ports, and allows
0.010 ns; the worst difference in every layout is a hold or setup figure of
a ``ring_in_data`` bit::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0078 ns at ring_in_data[1] ring_clk hold fall

The clock report of ``tical`` at the slow corner::

    clock_report: clk_registers 6030
    clock_report: clk_mean 1.581
    clock_report: sram_lead_least 0.658
    clock_report: request_delay 0.687
    clock_report: acknowledge_delay 0.739
    clock_report: handshake_bound 1.250

``make handoff-compare`` held each LEF to its record of release 1.4::

    compare_views: PASS 0 differences in the LEF size, pins or obstructions against the record; antenna data are listed only

The GDS of each layout is the filled GDS that the sign-off judged
(``6_final_fill.gds``). The same steps on the 0.8 ns build of run
``signoff-1.9`` passed too and served to try ``handoff-clocks`` and ``make
clock-figures``; none of their figures is used.

Not checked: the timing models against a top level, and the views'
parasitics against a floating-fill extraction, since the own extraction
grounds the fill.
