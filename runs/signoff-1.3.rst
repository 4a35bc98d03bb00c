Sign-off of release 1.3
=======================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``fbaaee7``. It rebuilt release 1.0 from commit ``c069b8e`` and found
both final DEFs equal to the released ones, made the functional ECO of
release 1.1 and the spare cells of release 1.2 and found each final DEF
equal to its release's, made the metal-only change of release 1.3 on both
(``runs/metal-1.3.rst``), signed both off with their frozen tables against
the release 1.2 layouts, and ran the own checks of both layouts, the pin
comparison, the tone-count check and the simulator runs. Everything passed,
in 54 minutes on 8 threads::

    SIGNOFF PASS tical: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 7 passed, 0 failed
    own checks of tical_narrow: 7 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    36 passed, 0 failed                      (make tones-check: 12 runs at 8, 16 and 24 tones)
    12 passed, 0 failed                      (make sim)

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), which now holds the figures of release
1.3. Without ``--record`` the check fails on these layouts, as a first
sign-off in a development build showed: the two clears of the ring node's
synchronizer now end a ``clk`` to ``ring_clk`` path, so the excepted
endpoints rose from 758 to 762 against a tolerance of 0.02. The synthesized
cells count the netlist of the release 1.3 RTL, 42,422 against 42,435 for
release 1.1. The final DEFs have the MD5 sums
``b624f5495d0702440992c7614083e087`` (``tical``), the same as in the
development build, and ``6e2a664dbca8ec41e8209e84eaa3d3f6`` (``tical_narrow``).

The frozen check of each outline found no change to the ports, pins,
outline, placement, base layers or clock tree of its release 1.2 layout, and
none on any layer from Via4 up::

    frozen ports | pins | outline | placement | base_layers | clock_tree | 0 changes
    frozen layer/Via4 | layer/Metal5 | layer/TopVia1 | layer/TopMetal1 | layer/TopVia2 | layer/TopMetal2 | 0 changes
    goals cells_added | cells_removed | cells_moved | cells_resized | 0 (at most 0)
    figure nets_rerouted | 6 (tical), 6 (tical_narrow)

``equiv`` proved each layout's netlist, with the rewired AND2, equal to the
netlist that synthesis made of the release 1.3 RTL: 6,046 of 6,046
registers' next states, clocks and resets, 74 of 74 outputs and 1,480 of
1,480 SRAM inputs. It needed no entry for the used or the unused spares, and
neither did ``structure``, which found no unread input, undriven net or
constant output. ``crossings`` took the new path from
``u_main_reset.released`` to both clears under the existing reset entry of
``u_main_reset.released``, which names no end, and passed with no new entry.

=================================  ===============  ================
figure                             ``tical``        ``tical_narrow``
=================================  ===============  ================
setup slack, slow corner, ns       +0.899           +0.721
hold slack, fast corner, ns        +0.043           +0.062
shift setup slack, slow, ns        +1.664           +2.150
port register skew, ns             0.057            0.045
static IR drop                     0.09% (1.06 mV)  0.07% (0.84 mV)
power, typical corner, mW          37.6             37.3
leakage, typical corner, uW        10.54            10.47
DRC markers, LVS                   0, clean         0, clean
coverage, lines and branches       100%, 100%       100%, 100%
mutants, all and control           96.7%, 95%       96.7%, 95%
=================================  ===============  ================

Against release 1.2 (run signoff-1.2), the worst setup and hold slack of both
outlines are equal to the picosecond, far within the 5 ps allowed, because
no worst path runs through a changed net. The slack of the paths into the
two clears is in ``runs/metal-1.3.rst``.

The worst path of each clock group and the congestion of each layout are in
``runs/excerpts/signoff-1.3-tical.rst`` and
``runs/excerpts/signoff-1.3-tical_narrow.rst``, written by
``make layout-report`` from this run's parasitics. The testbench has 12 runs
in the simulator, and the tone-count check 36.

``make handoff`` then wrote and checked the views of both outlines (run
handoff-1.3): 38 and 40 items passed, one more than in release 1.2 for the use
of the spares. Each spare list marks the one used spare
(``spare_g31_and2_1`` and ``spare_g30_and2_1``, driving
``u_ring_node.main_sync_rst_n`` with 2 loads) and finds every other spare
reaching no design net. The hand-off netlists are proved equal to the release
1.3 RTL, and every timing model lies within 7.4 ps of the block's own timing
at 198 ports and every corner, against the tolerance of 0.010 ns.

``make handoff-compare`` against the views of release 1.2 (regenerated by
``make handoff`` at the release 1.2 commit in its own build, and found equal
to the delivered ones file by file) passed on both outlines: the LEF's size,
205 pins and obstructions on every layer are unchanged, and the netlist has
the same 50,862 instances with one new net (``u_ring_node.main_sync_rst_n``)
and the five changed nets of the record. Area, leakage and pin capacitance of
every model are unchanged. The arcs at the ring ports moved by at most 2.5 ps
(wide) and 4.2 ps (narrow) at the slow corner, less at the others, and the
minimum period of ``ring_clk`` by up to 11.1 ps (wide, slow). These arcs lie
in the ring node, where the change rerouted six nets and put the AND2 into the
ring reset's path to the two clears; the cause of each figure was not traced
further.

