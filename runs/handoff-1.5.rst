Hand-off views of release 1.5 (run handoff-1.5)
===============================================

This run is ``make handoff GRADE=140`` and ``make handoff GRADE=160``, each
followed by ``make handoff-compare``, in the clone of run ``signoff-1.5``
(commit ``f70e8d0``), from that run's layouts and sign-off parasitics. Each
grade took about five and a half minutes on three threads, and both passed.

============================  =========  ================  =============  ====================
item                          ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
============================  =========  ================  =============  ====================
views checked                 40 of 40   42 of 42          40 of 40       42 of 42
netlist proof                 equal      equal             equal          equal
model, worst, slow corner     7.2 ps     7.7 ps            7.4 ps         8.5 ps
model, worst, typical corner  4.1 ps     3.9 ps            4.0 ps         4.3 ps
model, worst, fast corner     1.7 ps     1.9 ps            2.1 ps         1.9 ps
model, ``coef_ready`` hold    0.3 ps     0.3 ps            0.6 ps         0.6 ps
LEF against release 1.4       same       same              same           same
============================  =========  ================  =============  ====================

Each grade's views are the GDS, the LEF, the Liberty model of each of the three
corners, the netlist with and without supply pins, the SPEF of each corner,
the functional and shift constraints and the spare list, in
``build/grade_140/handoff/`` and ``build/grade_160/handoff/``. The equivalence
checker proved each hand-off netlist equal to the RTL that synthesis read,
with ``scan_en`` held at 0 and the eight SRAMs compared at their pins.

The model check compares every arc of each corner's model with the block's
own timing of the routed layout at that corner, 792 figures on 198 ports, and
allows 0.010 ns. The worst difference in every layout and corner is a hold
figure of a ``ring_in_data`` bit, within 8.5 ps::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0085 ns at ring_in_data[4] ring_clk hold fall
    compare_timing_model: 3 corners, tolerance 0.010 ns, 0 failures

The miss of release 1.4 is gone. There the 160 MHz models asked up to 54.9 ps
more hold at ``coef_ready`` than the block needed, from a state-dependent arc
of a ``sg13g2_a221oi_1`` on that path, which the models' writer and the timer
took from different arcs of the cell. In release 1.5 the coefficient registers
load behind their own gate with ``coef_ready`` in the load select, so the
logic behind that port is a new synthesis, and the ``coef_ready`` figures of
all four models lie within 0.6 ps of the block's timing. Which cells now sit
on that path was not traced. The pending row of release 1.4 was
removed.

``make handoff-compare`` held each LEF to its record of release 1.4
(``records/release-1.4/``)::

    compare_views: lef: antenna data on 203 of 205 pins, which the record does not hold
    compare_views: PASS 0 differences in the LEF size, pins or obstructions against the record; antenna data are listed only

So each layout has release 1.4's size, pins and obstructions. The antenna
data are the new layouts' own and were not compared.

Not checked: the timing models against a top level, and the GDS, SPEF and
netlists against those of release 1.4, which the repository no longer
builds.
