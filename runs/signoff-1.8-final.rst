Sign-off of release 1.8, final build (run signoff-1.8-final)
============================================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``a786c4f``, with ``build/`` empty. It differs from run
``signoff-1.8`` (commit ``f3bb45f``) by the ECO stage's power recovery, which
is tried again when the router takes it back whole, ``tical_narrow``'s
inverter tree at 0.20 ns and its repair margin of 0.40 ns (run
``power-1.8``). It synthesized both grades, placed and routed all four
layouts, ran the ECO, spare and fill stages, signed off the filled layouts,
compared the ECO stage's timing with each sign-off, ran the own checks of
each grade, the own extraction, timing and power with fill, the fill cost
and the repeated fill stage, then the tone-count check and the simulator
runs. The two grades ran side by side on seven threads each; from its 55th
minute the release sign-offs of the first layouts ran beside it, and it
took 149 minutes. It ended with exit status 0::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 9 passed, 0 failed                                    (each layout)
    eco_correlation: PASS 4 figures within 0.01 ns of the sign-off   (each layout)
    fill-cost: tical OPEN 59 costs exceed the budget, pending row fill-cost: ...   (each layout)
    fill-repeat: PASS the same fill and nets                         (each layout)
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)
    EXIT=0 8950 s

Every ECO stage, sign-off figure and power figure of this run equals the
working builds of run ``power-1.8``, which started from run
``signoff-1.8``'s databases at the same thread count. The sign-off summaries
are in ``runs/excerpts/signoff-1.8-final-LEVEL.rst``, copied from the
run's logs, and ``runs/signoff.csv`` holds the figures that it recorded.
The fuse-bank DRC of each filled layout found no marker::

    fuse_bank_drc: PASS .../grade_140/.../base_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 296 s
    fuse_bank_drc: PASS .../grade_140/.../narrow_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 275 s
    fuse_bank_drc: PASS .../grade_160/.../base_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 305 s
    fuse_bank_drc: PASS .../grade_160/.../narrow_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 271 s

The layers check's keep-out items passed on every filled GDS, with the
nearest NWell 2.64 / 2.61 / 2.64 / 2.61 um from the keep-out (clearance 2.20
um), Activ 1.50 um (1.00) and metal 0.91 um or more (0.60).

Timing and power
----------------

The sign-off's extraction leaves the fill out (pending row
``fill-extraction``: it extracted 367,595 wires on this run's filled
``tical``, which holds 529,897 fill shapes), so its slack and power are
those of the layouts without fill. The figures with fill come from the own
extraction of the same run. Release 1.7's figures (run ``signoff-1.7``) are
in parentheses; the clock network's target is release 1.6's figure, plus
0.1 mW in the 140 MHz layouts.

===============================  =====================  =====================  =====================  =====================
figure                           ``tical``              ``tical_narrow``       ``tical_160``          ``tical_narrow_160``
===============================  =====================  =====================  =====================  =====================
repair margin above the clock    0.50 ns (0.40)         0.40 ns (0.35)         0.45 ns (0.45)         0.65 ns (0.55)
power recovery in the ECO stage  2,523 cells, 0.56 ns   1,790 cells, 0.45 ns   none (0.468 ns)        none (0.550 ns)
setup slack, sign-off, ns        +0.583 (+0.855)        +0.466 (+0.892)        +0.464 (+0.459)        +0.614 (+0.540)
setup slack with fill, ns        +0.463 (+0.757)        +0.281 (+0.620)        +0.394 (+0.266)        +0.514 (+0.288)
fill's cost on the worst slack   0.119 (0.098)          0.184 (0.272)          0.070 (0.192)          0.100 (0.252)
largest cost on one endpoint     0.245 (0.324)          0.242 (0.371)          0.333 (0.340)          0.177 (0.302)
hold slack, sign-off, ns         +0.070 (+0.034)        +0.085 (+0.071)        +0.081 (+0.078)        +0.078 (+0.077)
hold slack with fill, ns         +0.075 (+0.037)        +0.090 (+0.086)        +0.086 (+0.087)        +0.086 (+0.079)
shift setup with fill, ns        +1.754 (+1.544)        +1.499 (+1.044)        +0.876 (+0.454)        +1.111 (+0.649)
power, sign-off, mW              39.987 (40.097)        39.310 (39.312)        44.845 (45.835)        44.802 (45.860)
power with fill, mW              40.383 (40.488)        39.682 (39.685)        45.267 (46.283)        45.189 (46.262)
SRAM power with fill, mW         18.982 (18.982)        18.977 (18.979)        21.683 (21.685)        21.679 (21.681)
clock network with fill, mW      4.705 (4.735)          4.171 (4.090)          4.320 (5.247)          4.381 (5.434)
clock network target, mW         4.851                  4.196                  5.082                  4.347
logic power with fill, mW        21.401 (21.506)        20.705 (20.706)        23.583 (24.597)        23.510 (24.580)
logic against release 1.4        -11.5% (-11.1%)        -13.3% (-13.3%)        -13.8% (-10.1%)        -14.3% (-10.4%)
headroom on the logic aim, mW    0.361 (0.256)          0.783 (0.782)          1.049 (0.035)          1.180 (0.110)
repair buffers' power, fill, mW  1.715 (1.473)          1.509 (1.303)          2.041 (1.609)          1.899 (1.540)
clock pin slew, typical, ps      101.3                  79.3                   92.6                   101.4
placed cells                     50,325 (50,741)        50,593 (50,003)        51,253 (50,944)        52,122 (51,955)
fill shapes in the database      529,897 (533,156)      468,638 (470,664)      521,468 (522,536)      457,675 (458,322)
static IR drop                   0.08% (0.09%)          0.08% (0.08%)          0.10% (0.09%)          0.09% (0.12%)
DRC markers, LVS                 0, clean               0, clean               0, clean               0, clean
spare groups' worst reach        145.1 um of 150        146.0 um               144.4 um               145.8 um
block cycles                     2,376                  2,376                  2,376                  2,376
===============================  =====================  =====================  =====================  =====================

Release 1.4's logic power is 24.180, 23.875, 27.369 and 27.433 mW (run
``power-baseline-1.4``), so the release 1.5 aim is at most 21.762, 21.488,
24.632 and 24.690 mW. Every layout keeps at least 0.2 ns of setup slack with
fill at the slow corner with 5% OCV and the setup uncertainty, hold positive
at the fast corner in both modes, and at least 0.2 mW of headroom on the
logic aim. Against run ``signoff-1.8``, ``tical`` gave 0.095 mW of logic
back and 0.385 ns of setup slack with fill (+0.848 to +0.463 ns), and
``tical_narrow`` 0.026 mW and 0.123 ns (+0.404 to +0.281 ns); the 160 MHz
layouts moved by 0.010 mW.

Against the targets of this release:

* Clock network with fill: met in ``tical``, ``tical_narrow`` and
  ``tical_160``; ``tical_narrow_160`` draws 4.381 mW against 4.347 mW
  (pending row ``clock-tical_narrow_160``), 1.053 mW below release 1.7.
* Logic, SRAM and total power with fill not above release 1.7: met by every
  figure but ``tical``'s SRAM power, 18.981794 mW against release 1.7's
  18.981593 mW (pending row ``power-1.7``, run ``power-1.8``).
  ``tical_narrow``'s logic and total meet it by 0.001 and 0.003 mW.
* The fill cost: over the budget in every layout (pending row
  ``fill-cost``), with 59 / 40 / 35 / 39 endpoints over it.
* The ECO stage's timing: within 0.01 ns of the sign-off on the worst setup
  and hold of the functional mode at the slow and fast corners, in every
  layout.

Density
-------

``make density-report`` of each filled layout: every 800 um window rule and
global maximum met; the global minimums in percent:

==========  =======  =========  ================  =============  ====================
layer       minimum  ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
==========  =======  =========  ================  =============  ====================
Activ       35%      35.34      35.78             35.34          35.84
GatPoly     15%      19.34      18.28             19.32          18.19
Metal1      35%      37.47      37.35             37.29          37.07
Metal2      35%      37.26      35.86             37.17          35.59
Metal3      35%      36.60      35.65             36.31          34.91
Metal4      35%      39.27      38.86             38.72          37.62
Metal5      35%      35.69      36.38             34.99          34.97
TopMetal1   25%      26.91      26.93             26.91          26.93
==========  =======  =========  ================  =============  ====================

Three global minimums are reported, not met: Metal5 of ``tical_160``
(34.99%) and Metal3 (34.91%) and Metal5 (34.97%) of ``tical_narrow_160``,
each within 0.5 points of release 1.7's figures (34.9%, 34.8% and 34.5%).
