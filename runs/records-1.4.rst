Release 1.4 records and the checks against them (run records-1.4)
=================================================================

Release 1.5 rebuilds all four layouts from its own RTL, so the repository no
longer builds the layouts of release 1.4 that the pin and abstract
comparisons used to read. Those comparisons now read a committed record of
each release 1.4 level in ``records/release-1.4/``. A record holds the die,
every pin of the final DEF with its direction, use, layer and rectangle
(supply pins with every shape), and the hand-off LEF's macro, size, pin
shapes and obstructions. It holds no antenna data, timing or netlist.

``make abstract-records RECORD_BUILD=...`` wrote the four records from the
complete clean build of release 1.4 (commit ``3b6288e``), in about a second:

====================  ============================================  ====================================
record                read from the release build                   MD5
====================  ============================================  ====================================
``tical``             ``base_metal/6_final.def``,                   ``d87e5cda7b5a31b142865b67a1370c76``
                      ``handoff/tical/tical.lef``
``tical_narrow``      ``narrow_metal/6_final.def``,                 ``88adb1407ef8fd30ed7754471099fbf4``
                      ``handoff/tical_narrow/tical.lef``
``tical_160``         ``grade_160/.../base_spare/6_final.def``,     ``4bb491cddbad777187d2c4ec6c8989d3``
                      ``grade_160/handoff/tical_160/tical.lef``
``tical_narrow_160``  ``grade_160/.../narrow_spare/6_final.def``,   ``967e2f8a386669fd307142b527ac21c8``
                      ``grade_160/handoff/tical_narrow_160/``
                      ``tical.lef``
====================  ============================================  ====================================

Each record holds 205 pins (203 signal pins, ``VDD`` and ``VSS``), 257 LEF
pin shapes in the wide outline and 256 in the narrow one, and 10
obstruction rectangles. The records of the two grades differ only in their
first two lines, as release 1.4's own grade check required.


Checks against the records
--------------------------

=========================  =====================================================  ==============================
check                      compared with the record                               fails on
=========================  =====================================================  ==============================
``compare-pins-release``   the final DEF: units, die, and every pin's direction,  any difference
(own checks)               use, layer and rectangles (``compare_pins.py
                           --identical``)
``handoff-compare``        the hand-off LEF: size, every pin's direction, use     any difference; the antenna
                           and shapes, and the obstructions merged layer by       data are listed only
                           layer (``compare_views.py --record``)
=========================  =====================================================  ==============================

Both scripts stop with a failure on a record that is missing, lacks its
first line or holds a line that they cannot read. A record cut after
2,000 bytes gives::

    compare_pins: FAIL /tmp/flow15/cut.txt:33: cannot read 'def pin VSS INOUT GROUND TopMetal1 1771460'

On the development layouts of release 1.5 (RTL of commit ``d38e3f5``, built
by ``make grade`` at commit ``a64e48a`` in both grades), every layout keeps
release 1.4's pins and die::

    compare_pins: PASS 205 pins (2 supply) identical in direction, layer and coordinates, die (0.00 0.00) (1820.64 1137.78) um identical
    compare_pins: PASS 205 pins (2 supply) identical in direction, layer and coordinates, die (0.00 0.00) (1700.64 1137.78) um identical

The first line is that of ``tical`` and ``tical_160``, the second that of
``tical_narrow`` and ``tical_narrow_160``. ``make handoff-compare`` passed
in both grades in under a second. The lines of ``tical``::

    compare_views: lef: size 1820.64 x 1137.78 um in both
    compare_views: lef: 205 pins with the same direction, use, layers and 257 shapes
    compare_views: lef: antenna data on 203 of 205 pins, which the record does not hold
    compare_views: lef: obstruction Metal1: same, 1966825.930 um2
    ...
    compare_views: PASS 0 differences in the LEF size, pins or obstructions against the record; antenna data are listed only

Those views were made by ``make handoff-tical`` and ``make
handoff-tical_narrow`` in each grade, with ``SIGNOFF_RUN_tical`` and
``SIGNOFF_RUN_tical_narrow`` pointed at ``signoff run --only parasitics``
runs, since no whole sign-off had run yet. The hand-off check
passed 40 items in the wide and 42 in the narrow outline of both grades, and
the model check found no arc beyond its tolerance.


A record with one pin moved (run records-1.4-moved-pin)
-------------------------------------------------------

Copies of the four records with ``clk`` moved 0.48 um east along the north
edge, in both the DEF and the LEF lines, fail both comparisons. The copies
of ``tical.txt`` (MD5 ``2d9c42913e8ab92272a5147fd05ec1e6``) and
``tical_narrow.txt`` (MD5 ``bfd0529476551bf1d33f2dbf5610b44a``) gave::

    $ make -f scripts/checks.mk compare-pins-release OUTLINE=tical PIN_REFERENCE=/tmp/flow15/bad_records/tical.txt
    compare_pins: FAIL clk ('Metal2', 607100, 1136980, 607300, 1137780) in the reference, ('Metal2', 606620, 1136980, 606820, 1137780) in the layout
    compare_pins: FAIL 1 differences
    make: *** [scripts/checks.mk:97: compare-pins-release] Error 1

    $ make -f flow/flow.mk handoff-compare HANDOFF_RECORDS=/tmp/flow15/bad_records
    compare_views: FAIL lef pin shapes of clk: Metal2 rect (607.1 1136.98 607.3 1137.78) became Metal2 rect (606.62 1136.98 606.82 1137.78)
    compare_views: FAIL 1 differences in the LEF size, pins or obstructions against the record; antenna data are listed only
    make: *** [/work/main/flow/handoff.mk:188: handoff-compare] Error 1

The narrow outline failed in the same way in both targets, and
``handoff-compare`` compared it before failing. With
``HANDOFF_RECORDS`` set to a folder without records, both outlines fail with
``FAIL missing or empty``.


The grade's period in the own checks
------------------------------------

``check-xprop`` now runs ``clk`` at the grade's period, which the bench
prints, and ``xprop.py`` fails a run that states another period. Before,
the bench ran at 7.142 ns on the 160 MHz netlists too. A simulator that
drops ``+period_ns`` makes both runs fail::

    xprop: rtl FAIL, the bench ran clk at 7.142 ns, not at 6.25 ns (/tmp/flow15/xprop_bad/rtl/xprop_tb.log)
    xprop: netlist FAIL, the bench ran clk at 7.142 ns, not at 6.25 ns (/tmp/flow15/xprop_bad/netlist/xprop_tb.log)

The first run on the narrow 140 MHz netlist did not compile, because repair
had merged the net of the ring node's copy of the main reset into
``scan_out_port_7``::

    /work/main/scripts/xprop_tb.sv:53: error: u_ring_node.u_main_reset_sync.q is not declared in the scope that the path reaches

The bench now reads that copy at the ``Q`` pins of its two flip-flops, and
passes on all four netlists.

``check-period`` runs in both grades and holds every bound away from the
other grade's period and its half (6.25 and 3.125 ns at 140 MHz). At
140 MHz it passes all three views::

    check_period: func_signoff PASS clk 7.142 ns, set_max_delay 7.142, 7.142, 7.142 ns, input delays 0, 2.9, 3.2, 3.571, 10 ns, output delays 0, 2.9, 10 ns, none at 6.25 or 3.125 ns

Loading the constraints at the other grade's period (``CLK_PERIOD_NS=6.25``
with ``GRADE=140``) fails each view::

    check_period: func_flow fault: clk period 6.25 ns
    check_period: func_flow fault: 9 input delays at 3.125 ns (scan_en, scan_in[0], scan_in[1], scan_in[2], ...)
    check_period: func_flow FAIL clk 6.25 ns, set_max_delay 6.25, 6.25, 6.25 ns, input delays 0, 2.9, 3.125, 3.2, 10 ns, output delays 0, 2.9, 10 ns, 5 faults


Not checked
-----------

- The records hold no antenna data, so a changed antenna figure is listed
  and never compared with release 1.4.
- The timing models, netlists, SPEF and GDS are not compared with release
  1.4, whose views the repository no longer keeps.
- The hand-off views above rest on partial sign-off runs and are no result
  of their own.
