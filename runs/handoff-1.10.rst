Hand-off views of release 1.10 (run handoff-1.10)
=================================================

This run is ``make handoff GRADE=140`` and ``make handoff GRADE=160``, one
after the other on five threads, each followed by ``make handoff-compare``
for its grade, in the clone of run ``signoff-1.10-final`` (commit
``0933973``), from that run's filled layouts, beside the release runs of the
narrow layouts. The views take their parasitics from the project's own
extraction with the fill, and each corner's timing model is written in a
session of its own. Step ``handoff-clocks`` timed each layout with the
views' parasitics at the slow and fast corner, and ``make clock-figures
FIGURES_RUN=handoff-1.10`` wrote ``doc/clock_figures.rst`` and
``doc/model_figures.rst``. Both grades and both comparisons ended with exit
status 0.

============================  =========  ================  =============  ====================
item                          ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
============================  =========  ================  =============  ====================
views checked                 40 of 40   42 of 42          40 of 40       42 of 42
netlist proof                 equal      equal             equal          equal
model, worst, slow corner     6.3 ps     7.0 ps            8.7 ps         8.0 ps
model, worst, typical corner  3.6 ps     3.9 ps            3.8 ps         4.7 ps
model, worst, fast corner     2.7 ps     2.6 ps            2.8 ps         2.9 ps
LEF against release 1.4       same       same              same           same
fill nets kept back           6,975      7,566             11,664         9,754
request crossing, slow        0.702 ns   0.682 ns          0.660 ns       0.916 ns
acknowledge crossing, slow    0.724 ns   0.739 ns          0.766 ns       0.733 ns
============================  =========  ================  =============  ====================

The view check reads the handshake bounds of the functional constraints::

    check_handoff sdc clock period: PASS func clk 7.142 ns, 5 set_max_delay at 7.142 ns in both modes and 9 scan input delays at 3.571 ns; both handshake synchronizers at 1.25 ns in func
    check_handoff sdc clock period: PASS func clk 6.25 ns, 5 set_max_delay at 6.25 ns in both modes and 9 scan input delays at 3.125 ns; no 7.142 or 3.571; both handshake synchronizers at 1.25 ns in func

The equivalence checker proved each hand-off netlist equal to the RTL that
synthesis read::

    check_handoff equivalence: PASS tical.v EQUIVALENT (exit 0) and proved as it stands

The model check compares every arc of each corner's model with the block's
own timing of the filled layout, 792 figures on 198 ports, and allows 0.010
ns; the largest difference is::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0087 ns at ring_in_data[4] ring_clk hold rise

The clock report of ``tical`` at the slow corner::

    clock_report: clk_registers 5980
    clock_report: clk_mean 1.648
    clock_report: sram_lead_least 0.694
    clock_report: request_delay 0.702
    clock_report: acknowledge_delay 0.724
    clock_report: handshake_bound 1.250

The two crossings take at most 1.65 ns together (``tical_narrow_160``,
0.916 and 0.733 ns) against the 2.5 ns that two 1.25 ns bounds allow.
``make handoff-compare`` held each LEF to its record of release 1.4::

    compare_views: PASS 0 differences in the LEF size, pins or obstructions against the record; antenna data are listed only
