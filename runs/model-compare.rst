Timing models against the block's own timing
=============================================

Release 1.0 handed over a Liberty model of ``tical`` and of ``tical_narrow``
at each corner without comparing them with the timing of the block itself.
The new step ``make handoff-model-check`` does that after the views are
written. OpenROAD reads the final DEF, the corner's SPEF and the constraints
that the model session read, one corner a session, and lists for every input
the worst setup and hold check and for every output the latest and earliest
arrival. ``scripts/compare_timing_model.py`` reads each model's tables at the
conditions of those constraints (no input transition, and 0.010 pF on each
output plus the pin's own capacitance) and compares the figures.

The step ran on a copy of the release build, the layouts and views of run
handoff-release (commit ``c069b8e``), through ``make handoff-model-check``
with ``FLOW_WORK``, ``HANDOFF_ROOT`` and ``HANDOFF_WORK_ROOT`` pointing at the
copy and ``FLOW_THREADS=4``. Each outline took 1 min 40 s. Both pass with 198
ports and 792 figures a corner, the wide outline with these lines:

::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0074 ns at ring_in_data[6] ring_clk hold fall
    compare_timing_model: typ_1p20V_25C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0039 ns at ring_in_data[1] ring_clk hold fall
    compare_timing_model: fast_1p32V_m40C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0018 ns at ring_in_data[4] ring_clk hold fall
    compare_timing_model: 3 corners, tolerance 0.010 ns, 0 failures

The worst difference of the model against the block, in ps, by kind of
figure (model minus block):

================  =================  =====  ====  ===============  =======
outline           corner             setup  hold  clock to output  worst
================  =================  =====  ====  ===============  =======
``tical``         slow_1p08V_125C    +2.2   +7.4  -2.4             +7.4
``tical``         typ_1p20V_25C      -1.3   +3.9  -1.5             +3.9
``tical``         fast_1p32V_m40C    +0.8   +1.8  -1.1             +1.8
``tical_narrow``  slow_1p08V_125C    +1.4   +7.5  -2.1             +7.5
``tical_narrow``  typ_1p20V_25C      +0.8   +3.9  +1.2             +3.9
``tical_narrow``  fast_1p32V_m40C    +0.9   +2.0  -1.1             +2.0
================  =================  =====  ====  ===============  =======

The largest differences are the holds of ``ring_in_data``. Their input
buffers drive long nets that switch in 0.54 and 0.87 ns at the slow corner,
where the router calculates delays a little differently from OpenROAD. The
router times ``ring_in_data[6]`` falling with a hold slack of 1.7182 ns where
OpenROAD gives 1.7256 ns, so the model is true to the router that wrote it.

The models hold the clock-to-output times without the 5% derate of the
constraints, and the setup and hold constraints with it. The early arcs of
``coef_valid`` equal OpenROAD's arrivals divided by the early derate to
0.1 ps. A top of one ``tical`` instance timed in OpenSTA with the same derates
reads 2.3006 and 2.0794 ns at ``coef_valid`` rising, where the block gives
2.2996 and 2.0805 ns, so the script scales these arcs by the derate before it
compares them.

Tolerance
---------

Three effects were measured apart, on both outlines at all corners. OpenROAD
timed each layout again with every output loaded to the two points of the
model's load axis around the constraints' load (18 more sessions), and the
router timed each layout with the same script and constraints.

============================================================  ==========
effect                                                         largest
============================================================  ==========
linear interpolation on the load axis against the exact load   2.4 ps low
model at its own load points against OpenROAD                 2.4 ps
router against OpenROAD, setup and hold                        7.5 ps
router against OpenROAD, clock to output                       1.2 ps
============================================================  ==========

Input figures sit on a table point, so only the third line enters them. The
tolerance of 0.010 ns covers 7.5 ps and the 4.8 ps of the outputs. With the
driving cells left in the reference's constraints, which is the fault that
the model session avoids, 690 of the 792 figures at the slow corner fell
outside it, the clock-to-output times by 30 to 59 ps.

Seen to fail
------------

A copy of ``tical_slow_1p08V_125C.lib`` with the first setup value of
``smp_data[0]`` rising moved from -0.8237 to -0.8037 ns:

::

    compare_timing_model: slow_1p08V_125C: 198 ports compared, 792 figures from 400 arcs, clock pins clk, ring_clk not compared; worst difference +0.0200 ns at smp_data[0] clk setup rise
    compare_timing_model: FAIL slow_1p08V_125C smp_data[0] clk setup rise: model -0.8037 ns, block -0.8237 ns, difference +0.0200 ns beyond 0.010 ns
    compare_timing_model: 3 corners, tolerance 0.010 ns, 1 failures
    make: *** [/work/main/flow/handoff.mk:155: handoff-model-check] Error 1

The script also stopped on a Liberty file cut short, on constraints with a
``set_multicycle_path`` added and on a missing port timing file.

Not compared
------------

The step lists every port and arc that it leaves out, with the constraint
that explains it:

=====================  ==============================================================
port                   reason
=====================  ==============================================================
``rst_n``,             asynchronous resets, bounded by ``set_max_delay`` and without
``ring_rst_n``         hold, while the model gives each a clocked setup arc
``scan_en`` to         the input delay is on ``clk``, and the crossing to ``ring_clk``
``ring_clk``           is bounded by ``set_max_delay`` and has no hold check
``scan_mode``          held at 0 by ``set_case_analysis``, no arc on either side
``clk``, ``ring_clk``  clock pins, whose pulse width, period and tree arcs are not
                       compared
=====================  ==============================================================

The ``scan_out`` outputs end false paths in mode ``func``, so their arrivals
are compared without a check. A top that reads the models checks the reset
release against its clock, and ``scan_en`` against ``ring_clk``, by arcs that
the block's own constraints do not have. This is left to chip integration.

The full ``make handoff`` was not run again, because the router writes the
models and its run would have rebuilt the views. The models were read only at
the conditions of the constraints, and not against flat timing of a top.
