Spare cells of release 1.2
==========================

Release 1.2 adds groups of spare cells to the final layouts of release 1.1
(design review, V12-1). The plan is in the specification, section Spare
cells, and the places in the floorplan guide, section Spare cells. Run
``spares-1.2`` is the spare-cell step of ``make signoff`` in run
``signoff-1.2``, a clean clone of commit ``f2d41d1``. It rebuilt release 1.0
and the patch of release 1.1, found each final DEF of release 1.1 equal to the
released one, and then planned, placed, tied and routed the spares::

    spares: tical final DEF equals release 1.1 (MD5 e7137ccbd928eb061175f7ef53b7bbd0)
    spare_plan: pitch 131 um, 70 groups, 1400 cells, 2.82% of 49697 placed cells; worst reach 144.7 um to a grid point at max_cap11448
    spare_cells: before: setup 0.948 ns, hold 0.044 ns
    spare_cells: groups 70
    spare_cells: cells_added 1400
    spare_cells: nets_new 350
    spare_cells: fillers_gave_way 2302
    spare_cells: after: setup 0.948 ns, hold 0.044 ns

    spares: tical_narrow final DEF equals release 1.1 (MD5 0f9d48b81d9a9d4c164be335f20fd050)
    spare_plan: pitch 125 um, 69 groups, 1380 cells, 2.79% of 49473 placed cells; worst reach 144.1 um to a grid point at u_cap_ram1.u_macro_277
    spare_cells: before: setup 0.731 ns, hold 0.069 ns
    spare_cells: groups 69
    spare_cells: cells_added 1380
    spare_cells: nets_new 345
    spare_cells: fillers_gave_way 2029
    spare_cells: after: setup 0.731 ns, hold 0.069 ns

The check of the start was seen to stop the step (run ``spares-start-fault``
in the same clone): once with the recorded MD5 replaced by zeros, and once on
a copy of the wide patched DEF with one comment line added::

    spares: FAIL tical final DEF of release 1.1 has MD5 e7137ccbd928eb061175f7ef53b7bbd0, the release has 00000000000000000000000000000000
    spares: FAIL tical final DEF of release 1.1 has MD5 d07a4077e11c82b5527e92fbbba55344, the release has e7137ccbd928eb061175f7ef53b7bbd0

The step times the layout with the flow's extraction, which uses the typical
rules, while the sign-off scales them to maximum and minimum RC, so the slack
of the step differs from the sign-off's. The sign-off figures below govern.

Figures
-------

Before is run ``signoff-1.1`` on the release 1.1 layouts, after is run
``signoff-1.2``. Reach, tie nets and kinds come from ``check-spares`` of the
same run, the worst paths from ``make layout-report`` on its parasitics
(``runs/excerpts/signoff-1.2-tical.rst`` and ``-tical_narrow.rst``, against
the ``signoff-1.1`` excerpts).

=======================================  ==========================  ==========================
figure                                   ``tical``                   ``tical_narrow``
=======================================  ==========================  ==========================
groups, all complete                     70                          69
cells by kind                            15 kinds x 70, tielo 350    15 kinds x 69, tielo 345
tie nets (loads)                         350 (280 of 7, 70 of 6)     345 (276 of 7, 69 of 6)
reach planned, to the grid               150 um, 144.7 um            150 um, 144.1 um
reach measured                           145.8 um                    148.2 um
worst place                              ``_64623_`` at 451.92,      ``_46994_`` at 664.32,
                                         455.49 um, capture          444.15 um, capture
                                         channel                     channel
``cells_added``                          1,400                       1,380
cells removed, moved, resized            0, 0, 0                     0, 0, 0
``nets_rerouted``                        558                         609
setup slack, before and after            +0.899 / +0.899 ns          +0.721 / +0.721 ns
hold slack, before and after             +0.043 / +0.043 ns          +0.062 / +0.062 ns
leakage, typical, before and after       10.33 / 10.54 uW            10.26 / 10.46 uW
total power, before and after            37.634 / 37.641 mW          37.336 / 37.344 mW
DRC, LVS                                 0 markers, clean            0 markers, clean
=======================================  ==========================  ==========================

The worst path of every path group keeps its start and end. In ``tical``
its slack moves by at most 2 ps: the ``clk`` setup path from
``u_readout.group_bin[6]`` to ``u_readout.u_inverse_dft.odd_sum[0][17]`` goes
from 0.898 to 0.897 ns in the excerpt and the ``ring_clk`` hold path from
``scan_in[7]`` to ``u_ring_reset.stage`` from 0.111 to 0.113 ns. In
``tical_narrow`` two groups with wide margins moved more: the asynchronous
(recovery) group from 1.734 to 1.725 ns and the shift-mode ``clk`` setup group
from 26.621 to 26.605 ns. The likely cause is that their paths pass nets
that the router rerouted beside the new cells, which was not traced. Every other group of the narrow outline moved by at most
2 ps, and its worst setup and hold slack by under 0.3 ps. The paths into the
registers that release 1.1 patched keep +2.005 ns of setup and +0.250 ns of
hold in ``tical`` and +1.933 and +0.257 ns in ``tical_narrow`` (``make
patch-paths``). Of the rerouted nets, 350 (345) are the new tie nets, and
the others are signal nets next to the new cells that the router rerouted
while it connected the ties.

What the first runs found
-------------------------

The first runs of the step (``spares-first``, on copies of the release 1.1
layouts) placed every cell of a group at its grid point and let the placer
spread them. The placer then moved a spare flip-flop 77.8 um in the wide
layout and 63.5 um in the narrow one, because the cells that went first had
filled the gaps near the point. Three changes followed. The flip-flops are
placed first. The plan needs room and a gap for the flip-flop around each
point, and counts a row as blocked when any part of it lies under a placement
blockage (the narrow flip-flop sat next to a row that only looked free). The
cells start in five rows around the point, which keeps the group's centre
near it: with all cells on the point, the narrow layout measured a reach of
151.3 um.

The first sign-off of the wide spare layout (``spares-frozen-fillers``) listed
the 2,174 fillers that had given way under ``except``, as each spare does.
The frozen check failed on them::

    FAIL  frozen       6 of 7 items passed, 202 s
            fail listed: 2174 frozen.except names that match no change: FILLER_0_1433, FILLER_0_1441, FILLER_0_1449, FILLER_0_1457, FILLER_0_1465 and 2169 more

The check does not count filler cells as changes, so the frozen table names
the spares alone, by their prefix, and says in its comment how many fillers
gave way. Every other item of that run passed, the record check aside, whose
cell area had grown by 2.2% with the spares. Run ``signoff-1.2`` renewed the
record with ``--record``.

The scan-shift check counted every scan flip-flop of the netlist and failed on
the 70 spares that no chain holds. It now leaves out the flip-flops named as
spares whose clock is on a tie cell (``runs/own-checks.rst``).
