Sign-off of both outlines
=========================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``dfc89cb``. It rebuilt the wide outline from the RTL to the ECO stage
and signed it off, built the narrow outline as an ECO of that layout and
signed it off, and then ran the own checks of both layouts, the pin
comparison, the tone-count check and the simulator runs. Everything passed,
in 49 minutes on 8 threads, 19 of them in the two DRC runs.

::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 5 passed, 0 failed
    own checks of tical_narrow: 5 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    tones_check: 36 passed, 0 failed

The wide final DEF is byte-identical to that of run signoff-final (MD5
``73408db4``), and the narrow one to that of the second narrow build in run
narrow-keep-logic (``0bfd3c03``). ``make handoff`` then wrote and checked the
views of both outlines (33 and 35 items passed, one minute).

======================================  ================  ================
figure                                  ``tical``         ``tical_narrow``
======================================  ================  ================
die, um                                 1,820.64 x        1,700.64 x
                                        1,137.78          1,137.78
utilization, synthesized cells          49.8%             54.7%
placed cells, cell area um2             49,662, 784,908   49,433, 781,478
cells added, resized against the start                    6,070, 947
setup slack, slow, ns                   +0.899            +0.721
hold slack, fast, ns                    +0.043            +0.062
shift setup, slow, ns                   +1.604            +2.106
``clk`` latency, skew, ns               1.650, 0.151      1.541, 0.087
port register skew, ns                  0.058             0.045
IR drop                                 0.09% (1.06 mV)   0.07% (0.84 mV)
power, typical, mW                      37.6              37.3
wire length, mm                         2,304             2,235
DRC, LVS                                0, clean          0, clean
frozen ports, logic, pin order                            pass
======================================  ================  ================

The narrow outline meets timing with 0.18 ns less setup slack than the wide
one, and its worst path lies in the FFT's butterfly multiplier (from
``operand_s`` to ``high_product``) instead of the readout's inverse DFT. Most
of the difference comes from the frozen logic: the first narrow build, whose
repair could still rebuild logic, reached +0.927 ns on the same outline (run
narrow-first), while repair that only sizes and buffers reaches +0.721 ns.
Its clock tree is shorter, as the registers fill a narrower core. Both layouts
route with no detailed-routing violation.


Wide outline, paths and congestion
----------------------------------

.. include:: excerpts/signoff-both-tical.rst


Narrow outline, paths and congestion
------------------------------------

.. include:: excerpts/signoff-both-tical_narrow.rst

The path and congestion excerpts come from ``make layout-report`` on the same
layouts with the sign-off's parasitics. Its hold figures on port paths can
read up to 0.09 ns below the sign-off's, whose figures govern. The congestion
is a new global route of the clock-tree stage, not the route that the flow
kept after repair.


What was not checked
--------------------

The block carries no fill, and its metal density was measured later (run
density). The block's
static drop is judged against the locked 3% per rail, not against the 1%
share that the floorplan document derives for it, which it also meets.
