Sign-off of release 1.4
=======================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``3ae5195``. It rebuilt release 1.0 from commit ``c069b8e`` and found
both final DEFs equal to the released ones, made the functional ECO of
release 1.1, the spare cells of release 1.2 and the metal-only change of
release 1.3, found each final DEF equal to its release's, release 1.3's
among them, and signed off both 140 MHz layouts with their frozen tables
against release 1.2. It then built both layouts of the 160 MHz grade, signed
them off, and ran the own checks of all four layouts, the tone-count check
and the simulator runs. Everything passed, in 106 minutes on 8 threads::

    metal: tical final DEF equals release 1.3 (MD5 b624f5495d0702440992c7614083e087)
    metal: tical_narrow final DEF equals release 1.3 (MD5 6e2a664dbca8ec41e8209e84eaa3d3f6)
    SIGNOFF PASS tical: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 7 passed, 0 failed
    own checks of tical_narrow: 7 passed, 0 failed
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical_160: 7 passed, 0 failed
    own checks of tical_narrow_160: 7 passed, 0 failed
    compare_pins: PASS 203 pins identical in layer and coordinates, die (0.00 0.00) (1820.64 1137.78) um identical
    compare_pins: PASS 203 pins identical in layer and coordinates, die (0.00 0.00) (1700.64 1137.78) um identical
    check_period: PASS 3 views of /work/rel14/constraints
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv``. The rows of ``tical`` and ``tical_narrow`` came out
unchanged, and those of the two grade levels are new. The grade's final DEFs
have the MD5 sums ``cef9b49f65a9b96fe636814f88c4f8bd`` (``tical_160``) and
``6a519d1ae8a8fbe678580ea5eee5ef88`` (``tical_narrow_160``), the same as in
the development build of run ``grade-160-dev``. Their GDS files differ from
that build's only in the dates of the library and cell headers.

The frozen check of ``tical_narrow_160`` held the ports, the logic and the
pin order to the wide grade's netlist after scan stitching. It allowed the 68
spare flip-flops that its exception names and found no other change::

    PASS  frozen       4 of 4 items passed, 177 s
            note: logic: frozen.except allows 68 changes

=================================  ===============  ================  ===============  ==================
figure                             ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=================================  ===============  ================  ===============  ==================
``clk`` period, ns                 7.142            7.142             6.25             6.25
setup slack, slow corner, ns       +0.899           +0.721            +0.425           +0.327
hold slack, fast corner, ns        +0.043           +0.062            +0.060           +0.056
shift setup slack, slow, ns        +1.664           +2.150            +1.399           +0.682
port register skew, ns             0.057            0.045             0.050            0.066
longest ``set_max_delay``, ns      7.142            7.142             6.25             6.25
static IR drop                     0.09% (1.06 mV)  0.07% (0.84 mV)   0.09% (1.13 mV)  0.09% (1.08 mV)
power, typical corner, mW          37.6             37.3              42.0             42.0
leakage, typical corner, uW        10.54            10.47             10.49            10.60
placed cells                       51,097           50,854            50,947           51,488
synthesized cells                  42,422           42,422            43,284           43,284
DRC markers, LVS                   0, clean         0, clean          0, clean         0, clean
coverage, lines and branches       100%, 100%       100%, 100%        100%, 100%       100%, 100%
mutants, all and control           96.7%, 95%       96.7%, 95%        96.7%, 95%       96.7%, 95%
=================================  ===============  ================  ===============  ==================

The grade draws 42.0 mW against 37.6 mW at 140 MHz on the same workload,
11.6% more for 14.3% more clock. These are averages over the whole run, in
which the reset and the window loading take the same 44 us in both grades.
Over the running section alone the SRAMs, which do the same work per block,
draw 19.09 and 21.83 mW and scale with the clock (run
``power-baseline-1.4``, which corrects this record's first reading that the
SRAMs' share did not scale). The drop stays below 0.1% on
every rail.

The worst path of each clock group and the congestion of the grade layouts
are in ``runs/excerpts/signoff-1.4-tical_160.rst`` and
``runs/excerpts/signoff-1.4-tical_narrow_160.rst``, written by ``make
layout-report GRADE=160`` from the parasitics of the development sign-off of
the same layouts. The worst path of each unit group is in
``runs/grade-160.rst``.
