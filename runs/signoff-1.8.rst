Sign-off of release 1.8 (run signoff-1.8)
=========================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``f3bb45f``, with ``build/`` empty. It synthesized both grades from
the release 1.5 RTL, placed and routed all four layouts again with the trees
aimed at 0.20 ns, ran the ECO stage (sign-off extraction, power recovery,
slew bound, setup and hold repair), the spare and fill stages, signed off
the filled layouts, compared the ECO stage's timing with each sign-off, ran
the own checks of each grade (the fuse-bank DRC among them), the own
extraction, timing and power with fill, the fill cost and the repeated fill
stage, then the tone-count check and the simulator runs. The two grades ran
side by side on seven threads each. It took 113 minutes and ended with exit
status 0::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 9 passed, 0 failed              (and of each other layout)
    eco_correlation: PASS 4 figures within 0.01 ns of the sign-off                 (each layout)
    fill-cost: tical OPEN 25 costs exceed the budget, pending row fill-cost: ...   (each layout)
    fill-repeat: PASS the same fill and nets                                       (each layout)
    signoff-grade: grade 140 passed
    signoff-grade: grade 160 passed
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)
    EXIT=0

The release's first clean build, of commit ``cc54548``, ended with exit
status 2 and ``tical_160`` at +0.168 ns with fill; its figures, the cause and
the slew bound that followed are in the record of run ``slew-bound-1.8``.
Commits after ``f3bb45f`` change the documents, the records, the pending
rows and the flow's restart stamps, none of which changes a clean build.

The sign-off summaries of the four layouts are in
``runs/excerpts/signoff-1.8-LEVEL.rst``, copied from the run's logs. The
own checks are the scan shift, the four-state reset check, the clocks, the
layers check, the outline floorplan, the spares, the pins and die against
release 1.4's records, the density report and, new in this release, the
kit's DRC of each filled layout merged with the fuse-bank stand-in
(``check-fuse-bank``)::

    fuse_bank_drc: PASS .../grade_140/.../base_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 203 s
    fuse_bank_drc: PASS .../grade_140/.../narrow_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 216 s
    fuse_bank_drc: PASS .../grade_160/.../base_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 217 s
    fuse_bank_drc: PASS .../grade_160/.../narrow_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 215 s

The layers check's keep-out items passed on every filled GDS, with the
nearest NWell 2.64 / 2.61 / 2.64 / 2.61 um from the keep-out (clearance 2.20
um), Activ 1.50 um (1.00) and metal 0.91 um or more (0.60).

Timing and power
----------------

The sign-off's extraction leaves the fill out (pending row
``fill-extraction``), so its slack and power are those of the layouts
without fill. The figures with fill come from the own extraction of the same
run, which counts the fill as ground wiring. Release 1.7's figures (run
``signoff-1.7``) are in parentheses; the clock network's target is release
1.6's figure, plus 0.1 mW in the 140 MHz layouts.

===============================  =====================  =====================  =====================  =====================
figure                           ``tical``              ``tical_narrow``       ``tical_160``          ``tical_narrow_160``
===============================  =====================  =====================  =====================  =====================
repair margin above the clock    0.50 ns (0.40)         0.50 ns (0.35)         0.45 ns (0.45)         0.65 ns (0.55)
setup slack, sign-off, ns        +0.942 (+0.855)        +0.541 (+0.892)        +0.458 (+0.459)        +0.603 (+0.540)
setup slack with fill, ns        +0.848 (+0.757)        +0.404 (+0.620)        +0.390 (+0.266)        +0.516 (+0.288)
fill's cost on the worst slack   0.095 (0.098)          0.137 (0.272)          0.068 (0.192)          0.087 (0.252)
largest cost on one endpoint     0.160 (0.324)          0.362 (0.371)          0.173 (0.340)          0.178 (0.302)
hold slack, sign-off, ns         +0.064 (+0.034)        +0.073 (+0.071)        +0.079 (+0.078)        +0.078 (+0.077)
hold slack with fill, ns         +0.076 (+0.037)        +0.066 (+0.086)        +0.087 (+0.087)        +0.086 (+0.079)
shift setup with fill, ns        +1.656 (+1.544)        +1.250 (+1.044)        +0.896 (+0.454)        +1.119 (+0.649)
power, sign-off, mW              40.081 (40.097)        39.338 (39.312)        44.857 (45.835)        44.812 (45.860)
power with fill, mW              40.477 (40.488)        39.708 (39.685)        45.276 (46.283)        45.200 (46.262)
SRAM power with fill, mW         18.982 (18.982)        18.977 (18.979)        21.683 (21.685)        21.680 (21.681)
clock network with fill, mW      4.700 (4.735)          4.183 (4.090)          4.322 (5.247)          4.384 (5.434)
clock network target, mW         4.851                  4.196                  5.082                  4.347
logic power with fill, mW        21.496 (21.506)        20.731 (20.706)        23.593 (24.597)        23.520 (24.580)
logic against release 1.4        -11.1% (-11.1%)        -13.2% (-13.3%)        -13.8% (-10.1%)        -14.3% (-10.4%)
headroom on the logic aim, mW    0.267 (0.256)          0.756 (0.782)          1.039 (0.035)          1.170 (0.110)
repair buffers' power, fill, mW  1.773 (1.473)          1.537 (1.303)          2.050 (1.609)          1.907 (1.540)
clock pin slew, typical, ps      101.6                  82.1                   92.0                   101.4
placed cells                     50,324 (50,741)        50,474 (50,003)        51,253 (50,944)        52,123 (51,955)
fill shapes in the database      527,681 (533,156)      466,168 (470,664)      521,263 (522,536)      457,236 (458,322)
static IR drop                   0.08% (0.09%)          0.08% (0.08%)          0.10% (0.09%)          0.09% (0.12%)
DRC markers, LVS                 0, clean               0, clean               0, clean               0, clean
spare groups' worst reach        145.7 um of 150        146.1 um               144.4 um               145.8 um
block cycles                     2,376                  2,376                  2,376                  2,376
===============================  =====================  =====================  =====================  =====================

Release 1.4's logic power is 24.180, 23.875, 27.369 and 27.433 mW (run
``power-baseline-1.4``), so the release 1.5 aim is at most 21.762, 21.488,
24.632 and 24.690 mW. Release 1.7's clock network figures are those of run
``tree-1.8``'s breakdown. Every layout keeps at least 0.2 ns of setup slack
with fill at the slow corner with 5% OCV and the setup uncertainty, hold
positive at the fast corner in both modes, and at least 0.2 mW of headroom
on the logic aim.

Against the targets of this release:

* Clock network with fill: met in ``tical``, ``tical_narrow`` and
  ``tical_160``; ``tical_narrow_160`` draws 4.384 mW against 4.347 mW
  (pending row ``clock-tical_narrow_160``), 1.05 mW below release 1.7.
* Logic, SRAM and total power with fill not above release 1.7: met in
  ``tical_160`` and ``tical_narrow_160``. ``tical_narrow``'s logic and
  total are 0.025 and 0.023 mW above release 1.7's; ``tical``'s SRAM power,
  18.9818 mW, equals release 1.7's 18.982 mW at the three decimals of that
  record, so it is not shown to be below it (pending row ``power-1.7``).
  Both lie within the 0.1 mW spread between builds.
* The fill cost: over the budget in every layout (pending row
  ``fill-cost``); the worst cost fell in every layout and the largest cost on
  one endpoint in every layout but ``tical_narrow`` (0.362 ns on
  ``u_solver.u_multiplier.product[53]``).
* The ECO stage's timing: within 0.01 ns of the sign-off on the worst setup
  and hold of the functional mode at the slow and fast corners, in every
  layout (``eco-correlation``, run on each layout by ``make signoff``).

The power of the sign-off itself (without fill) fell by 0.98 and 1.05 mW in
the two 160 MHz layouts, mostly in their clock networks; the repair buffers
drew 0.23 to 0.44 mW more than in release 1.7, the slew bound's buffers.


Worst paths with fill
---------------------

The three worst setup paths of mode ``func`` at the slow corner with fill,
from the own timing of this run
(``build/grade_*/fill_analysis/LEVEL/fill/timing/func_slow_1p08V_125C_paths.txt``):

====================  ======  ==========================================  ==================================================
layout                slack   start                                       end
====================  ======  ==========================================  ==================================================
``tical``             0.848   ``u_readout.group_bin[6]``                  ``u_readout.u_inverse_dft.even_sum[1][17]``
\                     0.848   ``u_readout.group_bin[6]``                  ``u_readout.u_inverse_dft.even_sum[3][17]``
\                     0.854   ``u_readout.group_bin[6]``                  ``u_readout.u_inverse_dft.even_sum[1][35]``
``tical_narrow``      0.404   ``u_readout.cycle[0]``                      ``u_readout.u_alignment.sum_b[34]``
\                     0.421   ``u_readout.cycle[0]``                      ``u_readout.u_alignment.sum_a[36]``
\                     0.425   ``u_readout.cycle[0]``                      ``u_readout.u_inverse_dft.odd_sum[3][35]``
``tical_160``         0.390   ``u_solver.u_multiplier.product[0]``        ``u_solver.skew_denominator[56]``
\                     0.427   ``u_fft.u_butterfly.operand_b_re[3]``       ``u_fft.u_butterfly.low_product[0][23]``
\                     0.498   ``u_solver.u_multiplier.product[0]``        ``u_solver.skew_numerator[7][49]``
``tical_narrow_160``  0.516   ``u_fft.u_butterfly.operand_b_re[2]``       ``u_fft.u_butterfly.low_product[0][23]``
\                     0.567   ``u_stage_ram3.u_macro/A_DOUT[7]``          ``u_fft.memory1_data[1][7]``
\                     0.569   ``u_fft.u_butterfly.operand_b_im[2]``       ``u_fft.u_butterfly.low_product[2][23]``
====================  ======  ==========================================  ==================================================

Release 1.7's worst paths with fill were the readout's long wires and, in
``tical_narrow_160``, the reset net from ``u_main_reset.released``; in this
release the readout paths stay worst only in ``tical`` and ``tical_narrow``,
and the fill costs each path less.


Fill cost per endpoint
----------------------

``make -f scripts/fill_analysis.mk fill-cost`` printed every endpoint within
0.3 ns of the worst slack with fill and its cost: 71 / 83 / 102 / 175
endpoints, of which 25 / 53 / 31 / 38 lose more than 0.10 ns. The largest
costs on one endpoint, against release 1.7's 0.324 / 0.371 / 0.340 / 0.302 ns
(run ``fill-keepback-1.8``)::

    fill-cost: tical func largest endpoint cost 0.1598 ns on u_fft.u_butterfly.product_re[31]$_DFF_P_/D (budget 0.1 ns)
    fill-cost: tical_narrow func largest endpoint cost 0.3622 ns on u_solver.u_multiplier.product[53]$_DFF_P_/D (budget 0.1 ns)
    fill-cost: tical_160 func largest endpoint cost 0.1725 ns on u_fft.u_butterfly.low_product[0][21]$_DFF_P_/D (budget 0.1 ns)
    fill-cost: tical_narrow_160 func largest endpoint cost 0.1777 ns on u_solver.skew_numerator[7][19]$_DFFE_PP_/D (budget 0.1 ns)

The fill stage kept Metal1 0.6 um back from the Metal2 wires of 11,682 /
9,930 / 10,853 / 16,467 nets (``fill_nets.txt``), and ``fill-repeat`` gave
the same fill and nets again on each layout::

    fill-repeat: tical first 527681 shapes and 11682 nets, again 527681 shapes and 11682 nets


Density
-------

The density report passed on all four: every 800 um window rule and every
global maximum is met (highest window 42.8%, Metal4 fill), and every global
minimum but two, which the report lists as below: Metal5 34.96% in
``tical_160`` (release 1.7: 34.9%) and Metal3 34.88% in ``tical_narrow_160``
(release 1.7: 34.8%), against 35%, each within 0.5 points of release 1.7's
figure as design review TF-4 allows. ``tical_narrow_160``'s Metal5 is now
35.06%. Activ is 35.4, 35.8, 35.3 and 35.8%; TopMetal2 is 0% in every layout
and left to the chip.


Spare groups
------------

Every logic cell lies within 150 um of a complete group in every layout
(worst 144.4 to 146.1 um), and every spare stands within 40.1 um of its
group's centre; release 1.7's ``spare_g16`` in ``tical_narrow`` at 167.7 um
is gone with the new placement.


Not checked
-----------

* The sign-off's extraction does not count the fill; the figures with fill
  are the own extraction's, which grounds the fill (pending row
  ``fill-extraction``).
* Power is the workload's two-tone run without cell delays, as in every
  release.
* The stand-in fuse bank holds no ThickGateOx or PWell:block shapes.
