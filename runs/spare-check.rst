Spare-cell check
================

Release 1.2 adds groups of spare cells to both final layouts. The own check
``check-spares`` (``scripts/check_spares.py``) reads the final DEF with the
cell and SRAM LEFs and the settings of ``flow/spare_settings.mk``. It fails
when a spare input is not on a tie net of its own group, when a tie net
reaches anything but spare inputs of its group, when a spare output has a
load, when a spare pin lies on a net of the clock trees of ``clk`` and
``ring_clk`` or of a scan chain, and when a logic cell lies more than
``SPARE_REACH_UM`` (150 um, Manhattan) from the centre of the nearest
complete group. A layout without spares fails too. ``make own-checks`` now
runs it on both outlines, and every own check reads the ``base_spare`` and
``narrow_spare`` layouts.

The runs below read the development layouts of the spare-cell step, which are
not yet a release. Their final DEFs have the MD5 sums
``e0802965ad575cd3a5f5eb5293582996`` (``tical``) and
``a7396160e94cd4e151605d9d8056d9fd`` (``tical_narrow``), and the scan chain
report is that of the wide flow of release 1.0.


Both layouts (run spare-check)
------------------------------

``make -f scripts/checks.mk check-spares`` passes on both outlines::

    check_spares: reading /work/dev/build/flow/results/ihp-sg13g2/tical/base_spare/6_final.def
    check_spares: 107986 components, 50488 nets, 205 ports
    check_spares: spare cells by kind: sg13g2_a21oi_1 70, sg13g2_a22oi_1 70, sg13g2_and2_1 70, sg13g2_buf_1 70, sg13g2_buf_4 70, sg13g2_inv_1 70, sg13g2_inv_4 70, sg13g2_mux2_1 70, sg13g2_nand2_1 70, sg13g2_nor2_1 70, sg13g2_o21ai_1 70, sg13g2_or2_1 70, sg13g2_sdfrbpq_1 70, sg13g2_tielo 350, sg13g2_xnor2_1 70, sg13g2_xor2_1 70
    check_spares: tie nets: 350, each driven by a sg13g2_tielo of its group, 70 with 6 loads, 280 with 7 loads
    check_spares: groups: 70 found, 70 complete
    check_spares: clock clk: 1072 nets through 1063 buffers and inverters and 8 clock gates to 5980 CLK of registers, 8 A_CLK of SRAMs
    check_spares: clock ring_clk: 26 nets through 25 buffers and inverters and 0 clock gates to 66 CLK of registers
    check_spares: scan chains: 8 traced from scan_in to scan_out, 854 854 854 855 854 854 855 66 flip-flops
    check_spares: largest distance of a spare from its group's centre: 37.3 um (spare_g49_sdfrbpq_1 in spare_g49)
    check_spares: worst reach 144.5 um of 150: _64623_ at (451.92 455.49) um to spare_g18 at (348.79 414.10) um, 49697 logic cells
    check_spares: PASS 70 complete groups of 1400 spares, tied, unloaded, off the clock trees and scan chains

::

    check_spares: reading /work/dev/build/flow/results/ihp-sg13g2/tical/narrow_spare/6_final.def
    check_spares: 96516 components, 50239 nets, 205 ports
    check_spares: spare cells by kind: sg13g2_a21oi_1 65, sg13g2_a22oi_1 65, sg13g2_and2_1 65, sg13g2_buf_1 65, sg13g2_buf_4 65, sg13g2_inv_1 65, sg13g2_inv_4 65, sg13g2_mux2_1 65, sg13g2_nand2_1 65, sg13g2_nor2_1 65, sg13g2_o21ai_1 65, sg13g2_or2_1 65, sg13g2_sdfrbpq_1 65, sg13g2_tielo 325, sg13g2_xnor2_1 65, sg13g2_xor2_1 65
    check_spares: tie nets: 325, each driven by a sg13g2_tielo of its group, 65 with 6 loads, 260 with 7 loads
    check_spares: groups: 65 found, 65 complete
    check_spares: clock clk: 1109 nets through 1100 buffers and inverters and 8 clock gates to 5980 CLK of registers, 8 A_CLK of SRAMs
    check_spares: clock ring_clk: 18 nets through 17 buffers and inverters and 0 clock gates to 66 CLK of registers
    check_spares: scan chains: 8 traced from scan_in to scan_out, 854 854 854 855 854 854 855 66 flip-flops
    check_spares: largest distance of a spare from its group's centre: 51.9 um (spare_g49_sdfrbpq_1 in spare_g49)
    check_spares: worst reach 143.2 um of 150: _46990_ at (672.00 436.59) um to spare_g29 at (659.45 567.19) um, 49473 logic cells
    check_spares: PASS 65 complete groups of 1300 spares, tied, unloaded, off the clock trees and scan chains

The chain lengths equal those of the stitching report, and the register
counts of both clocks equal those of ``check-clocks``.


The check seen failing
----------------------

Two copies of the wide DEF were edited in a scratch folder and checked with
``make -f scripts/checks.mk check-spares SPARE_DEF=...``. The script exits
with 1 on both.

In run spare-check-group-removed the group nearest the die centre,
``spare_g25`` at (1001.5 545.6) um, lost its 20 components and its 5 tie nets
(MD5 ``8b514bcd0cb586d10b94e99f25cfe8ae``)::

    check_spares: groups: 69 found, 69 complete
    check_spares: worst reach 243.5 um of 150: u_readout.acc_ram_address\[6\]$_DFF_P_ at (997.20 527.31) um to spare_g20 at (868.66 412.40) um, 49697 logic cells
    check_spares: FAIL logic cells beyond 150 um of a complete group: u_readout.acc_ram_address\[6\]$_DFF_P_ 243.5 um; u_solver.gain_numerator\[5\]\[4\]$_DFFE_PP_ 232.6 um; load_slew13048 231.7 um; u_solver.operation_first\[0\]$_DFF_P_ 231.2 um; load_slew12325 230.9 um and 639 more
    check_spares: FAIL 1 of the checks failed in /tmp/spare_scratch/group_removed.def

In run spare-check-open-input the pin ``spare_g07_sdfrbpq_1 CLK`` was taken
off the tie net ``spare_g07_tie_4`` (MD5
``9fb245649f779d6a63725a03de4cfef0``). The group is then incomplete, so the
cells that it served fall out of reach as well::

    check_spares: tie nets: 350, each driven by a sg13g2_tielo of its group, 1 with 5 loads, 69 with 6 loads, 280 with 7 loads
    check_spares: FAIL spare inputs not on a tie net of their own group: spare_g07_sdfrbpq_1/CLK open
    check_spares: groups: 70 found, 69 complete
    check_spares: FAIL incomplete groups, with a master missing or doubled or a fault in their ties: spare_g07
    check_spares: worst reach 226.1 um of 150: _45786_ at (372.48 153.09) um to spare_g00 at (474.96 29.48) um, 49697 logic cells
    check_spares: FAIL logic cells beyond 150 um of a complete group: _45786_ 226.1 um; _45797_ 225.7 um; _45785_ 223.3 um; _45760_ 222.3 um; _45771_ 221.2 um and 357 more
    check_spares: FAIL 3 of the checks failed in /tmp/spare_scratch/open_input.def

=========================  ===============  ===========  ===============  ======
run                        complete groups  worst reach  cells too far    result
=========================  ===============  ===========  ===============  ======
spare-check, ``tical``     70 of 70         144.5 um     0                pass
spare-check-group-removed  69 of 69         243.5 um     644              fail
spare-check-open-input     69 of 70         226.1 um     362              fail
=========================  ===============  ===========  ===============  ======

While the check was written, a spare output placed on the ``clk`` port net
and a tie net given a logic pin and a port were also seen to fail, each with
its own FAIL line.


Other own checks on the spare-cell layouts
------------------------------------------

``make -f scripts/checks.mk own-checks`` was run on the same layouts, with
``CHECK_RESULTS`` at the ``_spare`` variants:

=======================  ==========================  ==========================
check                    ``tical``                   ``tical_narrow``
=======================  ==========================  ==========================
check-scan-shift         fail, 6046 of 6116 flops    fail, 6046 of 6111 flops
check-xprop              pass                        pass
check-clocks             pass at both corners        pass at both corners
check-layers             16 pass                     16 pass
check-outline-floorplan  16 pass                     15 pass
check-spares             pass                        pass
compare-pins             pass                        pass
=======================  ==========================  ==========================

``check-scan-shift`` fails on the spares before it simulates::

    scan_shift: chain 7 has 66 flip-flops
    scan_shift: FAIL the chains hold 6046 of 6116 scan flip-flops

The script counts every ``sg13g2_sdf*`` cell of the netlist and expects the
chains to hold them all. The 70 (narrow, 65) missing flip-flops are exactly
the spare ``sg13g2_sdfrbpq_1`` cells, which are on no chain by design, since
their SCD, SCE, CLK and RESET_B are tied low. The chains themselves trace as
before. The script has not been changed yet, and the shift simulation was
therefore not run on these layouts.

``check-outline-floorplan`` reads the placed layout of the release flow, which
holds no spares, so its result does not depend on them.


The release layouts (run signoff-1.2)
-------------------------------------

The spare step was then changed (``runs/spares-1.2.rst``), and the narrow
layout holds 69 groups. ``make own-checks`` in run signoff-1.2 ran the check
on the final DEFs of release 1.2 (MD5 ``20fc0e7779424d893645b5a9ba48830e``
and ``ba66acb52309a1bb9692f56203d363cf``), and it passed on both::

    check_spares: tie nets: 350, each driven by a sg13g2_tielo of its group, 70 with 6 loads, 280 with 7 loads
    check_spares: groups: 70 found, 70 complete
    check_spares: clock clk: 1072 nets through 1063 buffers and inverters and 8 clock gates to 5980 CLK of registers, 8 A_CLK of SRAMs
    check_spares: clock ring_clk: 26 nets through 25 buffers and inverters and 0 clock gates to 66 CLK of registers
    check_spares: scan chains: 8 traced from scan_in to scan_out, 854 854 854 855 854 854 855 66 flip-flops
    check_spares: largest distance of a spare from its group's centre: 36.1 um (spare_g67_buf_4 in spare_g67)
    check_spares: worst reach 145.8 um of 150: _64623_ at (451.92 455.49) um to spare_g18 at (347.54 414.10) um, 49697 logic cells
    check_spares: PASS 70 complete groups of 1400 spares, tied, unloaded, off the clock trees and scan chains

::

    check_spares: tie nets: 345, each driven by a sg13g2_tielo of its group, 69 with 6 loads, 276 with 7 loads
    check_spares: groups: 69 found, 69 complete
    check_spares: clock clk: 1109 nets through 1100 buffers and inverters and 8 clock gates to 5980 CLK of registers, 8 A_CLK of SRAMs
    check_spares: clock ring_clk: 18 nets through 17 buffers and inverters and 0 clock gates to 66 CLK of registers
    check_spares: scan chains: 8 traced from scan_in to scan_out, 854 854 854 855 854 854 855 66 flip-flops
    check_spares: largest distance of a spare from its group's centre: 40.7 um (spare_g08_tielo_1 in spare_g08)
    check_spares: worst reach 148.2 um of 150: _46994_ at (664.32 444.15) um to spare_g31 at (641.66 569.65) um, 49473 logic cells
    check_spares: PASS 69 complete groups of 1380 spares, tied, unloaded, off the clock trees and scan chains

The narrow layout keeps 1.8 um of the reach, the wide one 4.2 um.

Both faults were planted again in copies of the wide release DEF and checked
with ``make -f scripts/checks.mk check-spares SPARE_DEF=...``, which failed
on both. Run spare-check-group-removed-1.2 removed ``spare_g33``, the group
nearest the die centre, with its 20 cells and 5 tie nets (MD5
``27fd939f2c3790bbbc137fc7e49189a2``)::

    check_spares: groups: 69 found, 69 complete
    check_spares: worst reach 217.1 um of 150: clkbuf_9_2_0_clk at (875.76 644.49) um to spare_g32 at (737.64 565.49) um, 49697 logic cells
    check_spares: FAIL logic cells beyond 150 um of a complete group: clkbuf_9_2_0_clk 217.1 um; u_readout.solve_skipped$_DFF_PP0_ 213.4 um; clkbuf_8_1_0_clk 211.8 um; clkbuf_7_1_0_clk 207.2 um; rebuffer7265 205.4 um and 159 more
    check_spares: FAIL 1 of the checks failed in /tmp/spare_fault/group_removed.def

Run spare-check-open-input-1.2 took ``spare_g07_sdfrbpq_1 CLK`` off
``spare_g07_tie_4`` (MD5 ``e69a85a070323e81eef975c925f9cef7``)::

    check_spares: FAIL spare inputs not on a tie net of their own group: spare_g07_sdfrbpq_1/CLK open
    check_spares: groups: 70 found, 69 complete
    check_spares: FAIL incomplete groups, with a master missing or doubled or a fault in their ties: spare_g07
    check_spares: worst reach 231.9 um of 150: _45797_ at (370.80 156.87) um to spare_g11 at (478.32 281.23) um, 49697 logic cells
    check_spares: FAIL 3 of the checks failed in /tmp/spare_fault/open_input.def
