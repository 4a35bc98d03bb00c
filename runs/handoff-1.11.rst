Hand-off views of release 1.11 (run handoff-1.11)
=================================================

This run is ``make handoff GRADE=140`` and ``make handoff GRADE=160``, side
by side on five threads each, each followed by ``make handoff-compare`` for
its grade, in the clone of run ``signoff-1.11`` (commit ``bdcd6d1``), from
that run's filled layouts, beside the release runs of the narrow layouts.
The views take their parasitics from the project's own extraction with the
fill, and each corner's timing model is written in a session of its own.
Step ``handoff-clocks`` timed each layout with the views' parasitics at the
slow and fast corner, and ``make clock-figures FIGURES_RUN=handoff-1.11``
wrote ``doc/clock_figures.rst`` and ``doc/model_figures.rst``. Both grades
and both comparisons ended with exit status 0.

============================  =========  ================  =============  ====================
item                          ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
============================  =========  ================  =============  ====================
views checked                 40 of 40   42 of 42          40 of 40       42 of 42
netlist proof                 equal      equal             equal          equal
model, worst, slow corner     6.3 ps     7.4 ps            8.7 ps         8.0 ps
model, worst, typical corner  3.6 ps     6.3 ps            3.8 ps         4.7 ps
model, worst, fast corner     2.7 ps     3.8 ps            2.8 ps         2.9 ps
LEF against release 1.4       same       same              same           same
fill nets kept back           6,975      11,647            11,664         9,754
request crossing, slow        0.702 ns   0.673 ns          0.660 ns       0.916 ns
acknowledge crossing, slow    0.724 ns   0.738 ns          0.766 ns       0.733 ns
============================  =========  ================  =============  ====================

``tical``, ``tical_160`` and ``tical_narrow_160`` are release 1.10's layouts
(run ``signoff-1.11``), and their figures equal run ``handoff-1.10``'s. In
``tical_narrow`` the ECO stage's recovery brought more paths within the fill
stage's window (worst slack without fill plus 0.65 ns), so the fill was kept
back from 11,647 nets against 7,566.

The equivalence checker proved each hand-off netlist equal to the RTL that
synthesis read::

    check_handoff equivalence: PASS tical.v EQUIVALENT (exit 0) and proved as it stands

The model check compares every arc of each corner's model with the block's
own timing of the filled layout, 792 figures on 198 ports, and allows 0.010
ns; the largest difference of ``tical_narrow`` is::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0074 ns at ring_in_data[4] ring_clk hold fall

``make handoff-compare`` held each LEF to its record of release 1.4::

    compare_views: PASS 0 differences in the LEF size, pins or obstructions against the record; antenna data are listed only
