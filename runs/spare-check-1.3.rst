Spare-cell and reset checks for release 1.3
===========================================

Release 1.3 is a metal-only change (design review, V13-1). The flip-flops of
``u_ring_node.u_main_reset_sync`` take their clear from the AND of the ring
domain's reset and ``main_rst_n``, so that the ring node's copy of the main
reset clears as soon as the main reset asserts. Each layout makes the AND
from the spare ``sg13g2_and2_1`` of the group nearest the two flip-flops. Its
A input moves from a tie net to the net that reached both RESET_B pins, its B
input to the net of ``main_rst_n`` on the first flip-flop's D pin, and its
output X drives a new net to both RESET_B pins. The change's flow writes the
spares that it used to ``build/metal/OUTLINE/record.json``.

``check-spares`` reads that record (``--record``, make variable
``SPARE_RECORD``). A spare that the record names must be on exactly the
recorded nets, with every input off the tie nets on a driven design net, and
its output driving at least one load alone. A record that names a spare that
is still tied, open, of another group or of another master fails the check.
Every other spare is checked as before, and a tie net that the change left
without load is accepted only if the record lists it. Without a record file,
or with an empty list of used spares, every spare must be unused, as in
release 1.2.

The reach is then measured three ways:

=======================  ==================================  ====================
reach to                 groups counted                      beyond 150 um
=======================  ==================================  ====================
the groups as placed     every whole group, in use or not    fails
complete groups          groups with no used spare           reported
an unused spare of each  groups that still hold that kind    reported
kind used                unused
=======================  ==================================  ====================

The first is the check of release 1.2, so a group missing from the layout
still fails. The other two tell how far a later change may have to wire.

The unknown-state check (``check-xprop``) now also asserts ``rst_n`` alone
after the traffic, with ``ring_rst_n`` released. It samples the two
flip-flops 1 ns after ``rst_n`` falls, and 2 ns after a ``ring_clk`` edge, so
only the new clear can have brought them to 0 by then. Both must read 00
then and at the end of the 80 ns reset, 11 eight ``ring_clk`` edges after
the release, and an ID read over the ring must return after it. The bench
names the two registers by their RTL or netlist names, so the netlist run
has ``NETLIST`` defined. Its earlier checks are unchanged.


Test layouts
------------

The final layouts of release 1.3 did not exist yet. The change was therefore
made by hand in copies of the release 1.2 final DEFs and netlists (MD5
``20fc0e7779424d893645b5a9ba48830e`` and
``ba66acb52309a1bb9692f56203d363cf``), in the connections of the NETS section
and the instances of the netlist, without routing. The group is the one whose
centre has the least summed Manhattan distance to the two flip-flops.

=================  ====================================  ====================================
item               ``tical``                             ``tical_narrow``
=================  ====================================  ====================================
group              ``g31``, (483.58 566.62) um           ``g30``, (396.53 565.11) um
A                  ``net15504``                          ``net11816``
B                  ``net9753``                           ``net15695``
X                  ``eco13_main_sync_rst_n``             ``eco13_main_sync_rst_n``
RESET_B nets left  ``net15504``                          ``net11816``, ``net11812``
tie nets left      ``spare_g31_tie_3``, ``_tie_4``       ``spare_g30_tie_3``, ``_tie_4``
DEF MD5            ``5d7ff2b23d02f9f629edbf1eda1c3733``  ``3135abec53da834334375ff3c5513862``
netlist MD5        ``f40101bb26c1b0996095f72250c30a31``  ``51b01cac1b09d73aa4dc311230e559b1``
=================  ====================================  ====================================

In the narrow layout the two RESET_B pins were on two nets of the ring
domain's reset, ``net11816`` and the buffered ``net11812``. A takes
``net11816``, the one nearer the reset's source. Each record lists the nets
of the spare's pins, the RESET_B nets that lost pins and the two tie nets.


Spare check on the test layouts (run spare-check-1.3)
-----------------------------------------------------

``make -f scripts/checks.mk check-spares SPARE_DEF=...`` passes on both::

    check_spares: change record .../build/metal/tical/record.json: release 1.3, outline tical, spares used: 1, group g31
    check_spares: tie nets: 350, each driven by a sg13g2_tielo of its group, 1 with 5 loads, 70 with 6 loads, 279 with 7 loads
    check_spares: used spare_g31_and2_1 (sg13g2_and2_1): A on net15504 (nearest pin 46.5 um away), B on net9753 (nearest pin 83.8 um away), X on eco13_main_sync_rst_n (2 loads, farthest 86.0 um away)
    check_spares: groups: 70 found, 69 complete, 1 in use (spare_g31)
    check_spares: worst reach to the groups as placed 145.8 um of 150: _64623_ at (451.92 455.49) um to spare_g18 at (347.54 414.10) um, 49697 logic cells
    check_spares: worst reach to complete groups 242.9 um of 150: _37337_ at (472.80 561.33) um to spare_g38 at (349.01 680.40) um, 49697 logic cells
    check_spares: NOTE the reach to complete groups exceeds the plan by 92.9 um at _37337_ at (472.80 561.33) um, which falls to spare_g38, and 325 logic cells lie beyond 150 um: _37337_ 242.9 um; _37346_ 240.7 um; rebuffer10656 240.1 um; _37339_ 238.5 um; _37350_ 237.3 um and 320 more
    check_spares: worst reach to an unused sg13g2_and2_1 242.9 um of 150: _37337_ at (472.80 561.33) um to spare_g38 at (349.01 680.40) um, 49697 logic cells
    check_spares: PASS 69 complete groups and 1 in use of 1400 spares, 1 used as recorded, the others tied, unloaded, off the clock trees and scan chains

::

    check_spares: used spare_g30_and2_1 (sg13g2_and2_1): A on net11816 (nearest pin 51.7 um away), B on net15695 (nearest pin 23.8 um away), X on eco13_main_sync_rst_n (2 loads, farthest 93.0 um away)
    check_spares: groups: 69 found, 68 complete, 1 in use (spare_g30)
    check_spares: worst reach to the groups as placed 148.2 um of 150: _46994_ at (664.32 444.15) um to spare_g31 at (641.66 569.65) um, 49473 logic cells
    check_spares: worst reach to complete groups 204.2 um of 150: _64471_ at (391.68 561.33) um to spare_g39 at (280.68 654.51) um, 49473 logic cells
    check_spares: NOTE the reach to complete groups exceeds the plan by 54.2 um at _64471_ at (391.68 561.33) um, which falls to spare_g39, and 206 logic cells lie beyond 150 um: _64471_ 204.2 um; rebuffer11857 201.8 um; u_capture.address_low\[4\]$_DFF_P_ 201.1 um; rebuffer11837 198.0 um; rebuffer11836 197.7 um and 201 more
    check_spares: PASS 68 complete groups and 1 in use of 1380 spares, 1 used as recorded, the others tied, unloaded, off the clock trees and scan chains

=======================================  ====================  ====================
figure                                   ``tical``             ``tical_narrow``
=======================================  ====================  ====================
complete groups, 1.2 / 1.3               70 / 69               69 / 68
reach as placed, 1.2 / 1.3               145.8 / 145.8 um      148.2 / 148.2 um
reach to complete groups, 1.3            242.9 um              204.2 um
logic cells beyond 150 um of them        325                   206
reach to an unused ``sg13g2_and2_1``     242.9 um              204.2 um
=======================================  ====================  ====================

The cells beyond the reach lie around the group in use, which holds only one
AND2, so the reach to an unused AND2 equals that to complete groups. Its 14
other kinds are still unused, so the reach to every other kind stays that of
the groups as placed.

On the release 1.2 layouts without a record (run spare-check-1.2-kept) the
check prints the same lines as the script of release 1.2 on the same DEFs,
with one line more::

    check_spares: no change record at .../none.json, so every spare must be unused
    check_spares: worst reach 145.8 um of 150: _64623_ at (451.92 455.49) um to spare_g18 at (347.54 414.10) um, 49697 logic cells
    check_spares: PASS 70 complete groups of 1400 spares, tied, unloaded, off the clock trees and scan chains

The narrow layout passes with 148.2 um, and a record with an empty list
passes on the wide one in the same way.


The spare check seen failing
----------------------------

Each run below exits with 1 (make with 2).

Run spare-check-1.3-unchanged-layout read the release 1.2 DEF of each
outline with its 1.3 record, as the default ``CHECK_RESULTS`` does once the
record is written::

    check_spares: FAIL spares not used as the change record gives: spare_g31_and2_1/A is on spare_g31_tie_3, recorded on net15504; spare_g31_and2_1/A is still on the tie net spare_g31_tie_3; spare_g31_and2_1/B is on spare_g31_tie_4, recorded on net9753; spare_g31_and2_1/B is still on the tie net spare_g31_tie_4; spare_g31_and2_1/X open, recorded on eco13_main_sync_rst_n and 1 more
    check_spares: FAIL 1 of the checks failed in .../base_spare/6_final.def

Run spare-check-1.3-wrong-group read the wide test DEF with a record that
names ``spare_g37_and2_1`` of group ``g37`` (MD5
``493164c9561717424e3df155f284e501``). The named spare is still tied, and the
AND2 really used counts as an unused spare with a load::

    check_spares: FAIL spare inputs not on a tie net of their own group: spare_g31_and2_1/A on net15504; spare_g31_and2_1/B on net9753
    check_spares: FAIL spare outputs with a load: spare_g31_and2_1/X drives u_ring_node.u_main_reset_sync.stage$_DFF_PP0_/RESET_B, u_ring_node.u_main_reset_sync.q$_DFF_PP0_/RESET_B
    check_spares: FAIL spares not used as the change record gives: spare_g37_and2_1/A is on spare_g37_tie_3, recorded on net15504; spare_g37_and2_1/A is still on the tie net spare_g37_tie_3; spare_g37_and2_1/B is on spare_g37_tie_4, recorded on net9753; spare_g37_and2_1/B is still on the tie net spare_g37_tie_4; spare_g37_and2_1/X open, recorded on eco13_main_sync_rst_n
    check_spares: FAIL incomplete groups, with a master missing or doubled or a fault in their ties: spare_g31
    check_spares: FAIL logic cells beyond 150 um of a complete group: _37337_ 242.9 um; _37346_ 240.7 um; rebuffer10656 240.1 um; _37339_ 238.5 um; _37350_ 237.3 um and 320 more
    check_spares: FAIL 5 of the checks failed in .../base_metal/6_final.def

A record with the right spare but ``"group": "g37"`` (MD5
``1f0f047ce68a5eb649f82ccf9c2c041f``) fails on its own line::

    check_spares: FAIL spares not used as the change record gives: spare_g31_and2_1 is not in the recorded group spare_g37; the changed tie net spare_g31_tie_3 is not of group spare_g37; the changed tie net spare_g31_tie_4 is not of group spare_g37

Run spare-check-1.3-output-open took ``spare_g31_and2_1 X`` off
``eco13_main_sync_rst_n`` in a copy of the wide test DEF (MD5
``e3101c85418980629f73ceea512321a2``)::

    check_spares: used spare_g31_and2_1 (sg13g2_and2_1): A on net15504 (nearest pin 46.5 um away), B on net9753 (nearest pin 83.8 um away)
    check_spares: FAIL spares not used as the change record gives: spare_g31_and2_1/X open, recorded on eco13_main_sync_rst_n
    check_spares: FAIL 1 of the checks failed in .../faults/output_open.def

Run spare-check-1.3-group-removed took group ``spare_g33`` with its 20 cells
and 5 tie nets out of the wide test DEF (MD5
``44997af2e805106d16dd1e82b0b5f1c2``). The record does not hide it, and the
figures equal those of run spare-check-group-removed-1.2::

    check_spares: worst reach to the groups as placed 217.1 um of 150: clkbuf_9_2_0_clk at (875.76 644.49) um to spare_g32 at (737.64 565.49) um, 49697 logic cells
    check_spares: FAIL logic cells beyond 150 um of a complete group: clkbuf_9_2_0_clk 217.1 um; u_readout.solve_skipped$_DFF_PP0_ 213.4 um; clkbuf_8_1_0_clk 211.8 um; clkbuf_7_1_0_clk 207.2 um; rebuffer7265 205.4 um and 159 more

A record cut short stops the check before it checks anything::

    check_spares: FAIL .../faults/broken.json is not JSON: Unterminated string starting at: line 21 column 5 (char 377)


Unknown-state check (runs xprop-1.3 and xprop-1.3-release-1.2)
---------------------------------------------------------------

``check-xprop`` passes on the RTL, which holds the change, and on both test
netlists (run xprop-1.3)::

    [50072.6 ns] xprop_tb: traffic done
    [51515.3 ns] xprop_tb: rst_n asserted alone, the ring node's copy of the main reset is 00
    [51754.3 ns] xprop_tb: rst_n released, the ring node's copy of the main reset is 11
    xprop_tb: 7380 clk and 2636 ring_clk samples, 124 ring bytes and 0 coefficient words seen
    xprop_tb: 0 failures
    xprop: netlist PASS
    2 passed, 0 failed

On the release 1.2 netlists, which keep the old clear, the netlist run fails
in both outlines (run xprop-1.3-release-1.2). The flip-flops clear there only
after two ``ring_clk`` edges, so the check at the end of the reset passes::

    [51515.3 ns] xprop_tb: rst_n asserted alone, the ring node's copy of the main reset is 11
    [51515.3 ns] xprop_tb: FAIL the ring node's copy of the main reset is 11 1 ns after rst_n fell, not 00
    xprop: netlist FAIL, exit 1 (.../xprop/netlist/xprop_tb.log)
    1 passed, 1 failed


Scan-shift check (run scan-shift-1.3)
-------------------------------------

``check-scan-shift`` passes unchanged on both test netlists. The used AND2 is
no flip-flop, and the flip-flops of the synchronizer sit on chain 7, so the
shift also shows the new clear released in scan mode::

    scan_shift: 70 spare flip-flops with a tied clock left out
    scan_shift: the netlist chains match the stitching report
    scan_shift: chain 7 PASS 1045 bits after 66 cycles
    9 passed, 0 failed

The narrow netlist leaves out 69 spare flip-flops and passes the same way.


Not checked
-----------

The test layouts carry no routing for the changed nets, so wiring, DRC, LVS
and the timing of the new path are left to the sign-off of the real 1.3
layouts. The new RESET_B path starts at a ``clk`` register and ends at two
``ring_clk`` flip-flops, so its timing comes under the constraints' bound on
the crossings between the two clocks, which was not run here. The check does not prove that the used spare computes the intended
function, which the unknown-state check and the equivalence check cover, nor
that its group is the nearest one. Only the netlist's two register names tie
the bench to the flip-flops, so a netlist that renames them stops the
simulation, and the check fails.
