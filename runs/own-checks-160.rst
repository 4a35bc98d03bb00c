Own checks of the 160 MHz grade (run own-checks-160)
====================================================

The 160 MHz grade has two layouts, ``tical_160`` in the wide outline and
``tical_narrow_160`` in the narrow one. Its final layouts are those with the
spare groups (``base_spare`` and ``narrow_spare`` in
``build/grade_160/flow/results/ihp-sg13g2/tical``), and no spare is used. The
run is ``make -f scripts/checks.mk own-checks GRADE=160`` at commit
``071c203``. Every check passes on both layouts::

    own checks of tical_160: 7 passed, 0 failed
    own checks of tical_narrow_160: 7 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    check_period: PASS 3 views of /work/main/constraints
    own checks: 0 of 2 outlines and the pin comparison and the constraints check failed

The run took 464 s on at most 4 threads. The outputs are in
``build/grade_160/checks/LEVEL``.


Checks of the grade
-------------------

``GRADE=160`` runs the checks of the 140 MHz layouts on the grade's files,
with two changes. ``check-masks`` is left out, because the grade has no
metal-only change whose masks could be held to a start layout. Each layout's
pins and die are instead compared with release 1.3 of its outline
(``compare-pins-release``), and the constraints are checked once for both
(``check-period``, run ``sdc-period``).

========================  ================================================================  ===========================
check                     input of the grade                                                note
========================  ================================================================  ===========================
check-scan-shift          final netlist, chain report of the wide grade's flow              both outlines
check-xprop               RTL and final netlist
check-clocks              final DEF and SPEF, ``tical_func.sdc``                            ``CLK_PERIOD_NS=6.25``
check-layers              final GDS and DEF, the grade's settings                           ``config.mk``, ``narrow.mk``,
                                                                                            ``grade_160.mk``, and
                                                                                            ``config_160.mk`` or
                                                                                            ``narrow_160.mk``
check-outline-floorplan   placed DEF and outline record of ``base`` or ``narrow``           the same settings, limits
                                                                                            of the level
check-spares              final DEF                                                         no change record
compare-pins-release      final DEF against release 1.3's ``base_metal`` or                 ``compare_pins.py
                          ``narrow_metal``                                                  --identical``
compare-pins              both final DEFs                                                   as at 140 MHz
check-period              synthesized netlist and the constraints                           run ``sdc-period``
========================  ================================================================  ===========================

=========================================  ====================================
input                                      MD5
=========================================  ====================================
``base_spare/6_final.def``                 ``cef9b49f65a9b96fe636814f88c4f8bd``
``base_spare/6_final.v``                   ``193a3dc30d90f103c87889f5c3ce92dc``
``base_spare/6_final.gds``                 ``ccfd0c6b5fe950c4c6f7d2882afbdfdd``
``narrow_spare/6_final.def``               ``6a519d1ae8a8fbe678580ea5eee5ef88``
``narrow_spare/6_final.v``                 ``530fdd1ab1fd4142f72fb04bc58d33cc``
``narrow_spare/6_final.gds``               ``168165980a8934514de62f226060afb5``
``base/3_place.odb.def``                   ``e63d0a5525ff885ae29befe89db685dd``
``narrow/3_place.odb.def``                 ``2c4d0ade82e176bbf07a6faf202be403``
``scan_chains.txt`` of the wide grade      ``366c36bd283a102af88a43361db3d0cd``
=========================================  ====================================

The files had the same sums after the run.


Scan shift and unknown state
----------------------------

=====================================  ==============================  ============================
figure                                 ``tical_160``                   ``tical_narrow_160``
=====================================  ==============================  ============================
chain lengths                          854, 854, 854, 855, 854,        the same
                                       854, 855 and 66
bits compared                          257 or 256 per ``clk`` chain,   the same
                                       1,045 on chain 7
spare flip-flops left out              70                              68
clock gates with test enable           8 of 8                          8 of 8
unknown-state check, RTL and netlist   pass, 7,380 ``clk`` and         pass, the same counts
                                       2,636 ``ring_clk`` samples,
                                       124 ring bytes
=====================================  ==============================  ============================


Clock tree and utilization
--------------------------

The release 1.3 figures are those of the own checks in run ``signoff-1.3``.
Insertion delays are those of the register clock pins, and the SRAM lead is
each SRAM clock pin's arrival ahead of the register mean. The setup skew is
the tool's own, which adds the 0.21 ns setup uncertainty.

=============================  =============  =============  =============  =============
figure, slow corner            ``tical``      ``tical_160``  narrow 1.3     narrow 160
                               1.3
=============================  =============  =============  =============  =============
``clk`` buffer levels          7 to 14        6 to 11        6 to 12        6 to 13
``clk`` insertion delay, ns    1.552-1.685    1.429-1.547    1.476-1.560    1.412-1.580
``clk`` spread, ns             0.133          0.118          0.083          0.168
SRAM lead, ns                  0.657-0.733    0.677-0.715    0.628-0.664    0.675-0.725
``clk`` setup skew, ns         1.17           1.17           1.08           1.10
``ring_clk`` insertion, ns     0.888-0.924    0.756-0.801    0.706-0.751    0.703-0.714
``ring_clk`` setup skew, ns    0.29           0.29           0.27           0.25
routed utilization             55.1%          54.9%          60.3%          60.7%
placement density              61.6%          61.3%          68.2%          68.6%
=============================  =============  =============  =============  =============

=============================  =============  =============
figure, fast corner            ``tical_160``  narrow 160
=============================  =============  =============
``clk`` insertion delay, ns    0.620-0.675    0.612-0.691
``clk`` spread, ns             0.055          0.080
SRAM lead, ns                  0.292-0.307    0.297-0.319
``clk`` setup skew, ns         0.62           0.59
``ring_clk`` insertion, ns     0.342-0.367    0.319-0.338
=============================  =============  =============

Every sink of both clocks is behind at least five buffers, and 5,988 ``clk``
sinks (5,980 registers and 8 SRAMs) and 66 ``ring_clk`` sinks were found in
each layout. The wide grade has 50,947 logic cells (799,080 um2), the narrow
grade 51,487 (804,376 um2).


Layers, floorplan and spares
----------------------------

=================================  ==================================  ==================================
check                              ``tical_160``                       ``tical_narrow_160``
=================================  ==================================  ==================================
layers and pins                    16 of 16 pass, 422,614 signal       16 of 16 pass, 425,519 signal
                                   wires on Metal1 to Metal5, 6,447    wires, 6,021 TopMetal1 shapes,
                                   TopMetal1 shapes on the supply,     keep-out and pins as in the wide
                                   keep-out 364.32 x 287.28 um, 203    layout
                                   of 203 pins labelled on their
                                   edges
floorplan                          15 of 15 pass, die 1820.64 x        14 of 14 pass, die 1700.64 x
                                   1137.78 um, aspect 1.600:1          1137.78 um, aspect 1.495:1 (no
                                                                       target)
utilization of the placed layout   49.9% (reported)                    54.9% (reported)
placement density                  58.0%                               64.5%
capture channel density            57.2%, at most 65%                  63.5%, at most 65%
spare groups                       70 complete, 1,400 spares           68 complete, 1,360 spares
worst reach                        146.2 um of 150                     145.9 um of 150
spare farthest from its centre     32.7 um                             38.7 um
=================================  ==================================  ==================================

The floorplan check reports utilization without holding it, because the
grade's settings leave ``FLOORPLAN_UTILIZATION`` empty::

    check_floorplan: utilization 49.9% (cells 726983 um2 over free area 1455883 um2) in the fixed outline, not a target of this layout
    check_floorplan: utilization 54.9% (cells 726983 um2 over free area 1324793 um2) in the fixed outline, not a target of this layout

The spare check reads no change record, so every spare must be unused::

    check_spares: worst reach 146.2 um of 150: u_cap_ram0.u_macro_206 at (325.92 379.89) um to spare_g11 at (372.48 280.29) um, 49547 logic cells
    check_spares: PASS 70 complete groups of 1400 spares, tied, unloaded, off the clock trees and scan chains
    check_spares: worst reach 145.9 um of 150: clkbuf_leaf_19__00333_ at (738.72 440.37) um to spare_g19 at (856.13 411.83) um, 50127 logic cells
    check_spares: PASS 68 complete groups of 1360 spares, tied, unloaded, off the clock trees and scan chains


Pins
----

Each grade layout has exactly the pins and die of release 1.3 in its
outline, and the two grade outlines differ as the 140 MHz outlines do::

    compare_pins: PASS 203 pins identical in layer and coordinates, die (0.00 0.00) (1820.64 1137.78) um identical
    compare_pins: PASS 203 pins identical in layer and coordinates, die (0.00 0.00) (1700.64 1137.78) um identical
    compare_pins: {'north': 22, 'east': 66, 'south': 18, 'west': 97} pins by edge in the wide outline, east edge 120.00 um further west
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights

``--identical`` was seen to fail on three bad inputs (run
pins-identical-faults). A copy of the wide grade's final DEF with
``ring_in_data[3]`` moved one site east gave::

    compare_pins: FAIL ring_in_data[3] ('Metal2', 456380, 0, 456580, 800) in the reference, ('Metal2', 456860, 0, 457060, 800) in the layout
    compare_pins: FAIL 1 differences

The narrow grade layout against the wide release 1.3 layout failed on the
die and 66 east pins (67 differences), and a missing layout failed with
``compare_pins: FAIL cannot read ...``. Each exited with 1. Without
``--identical``, ``compare_pins.py`` printed the same lines as before on the
release 1.3 layouts.


What was not checked
--------------------

- The masks of the grade are not compared with anything, since it has no
  metal-only change.
- The clock slew is not checked, because the constraints set no
  ``set_max_transition -clock_path``.
- The unknown-state bench drives ``clk`` at 7.142 ns, which it sets itself.
  The simulation has no delays, so the period only moves the phase between
  the two clocks, and the bench was not run at 6.25 ns.
- ``check-clocks`` reads the constraints at 6.25 ns, but its figures do not
  depend on the period. The grade's timing is judged by the sign-off.
- The floorplan check reads the placed layouts of the grade's own flow,
  before the clock tree, the ECO and the spare groups.
