Sign-off of release 1.9, final build (run signoff-1.9-final)
============================================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``86d7b0e``, with ``build/`` empty. Against release 1.8 it carries the
offset flag's bin-256 check in the RTL, the handshake crossings bounded at
1.25 ns in the constraints, and an ECO stage that judges its margin without
those two crossings. It differs from the 0.8 ns build of run ``signoff-1.9``
by the bound alone. The two grades ran side by side on seven threads each,
the release sign-offs beside them from the 46th minute, and the run took 114
minutes. It ended with exit status 2, because one own check failed::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    eco_correlation: PASS 4 figures within 0.01 ns of the sign-off          (each layout)
    own checks: 0 of 2 outlines and the pin comparison and the constraints check failed     (grade 140)
    check density: FAIL placed cells 770481 um2 (58.2% of the free area), 65.3% of the 1180644 um2 outside keep-out and halos
    own checks: 1 of 2 outlines and the pin comparison and the constraints check failed     (grade 160)
    fill-cost: tical OPEN 65 costs exceed the budget, pending row fill-cost: ...   (each layout)
    fill-repeat: PASS the same fill and nets                         (each layout)
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)
    EXIT 2 after 6827 s

The failing item is the floorplan check's density of ``tical_narrow_160``,
65.3% against the floorplan guide's 65% (pending row
``floorplan-density-tical_narrow_160``); every other item of its own checks
passed, and the other three layouts passed all nine. The sign-off summaries
are in ``runs/excerpts/signoff-1.9-final-LEVEL.rst``, copied from the run's
logs, and ``runs/signoff.csv`` holds the figures that it recorded. The
coverage check found one point that the bench leaves out, the arm of bin
256's magnitude estimate where the imaginary part is the larger::

    rtl/tical_peak.sv:235  tical_peak  cond_else  upper_level <= upper_abs_re > upper_abs_im ? ...

Bin 256 of a real input is real up to rounding, so no run reaches that arm
(lines 99.9% by the bench alone, as in run ``signoff-1.9``). The mutant
check kept release 1.8's three survivors and drew none in the new logic.
The locked bench has no tone at bin 256, so its mutants there would survive;
the extra case ``nyquist`` fails on the RTL without the check, which behaves
as that logic held inactive (run ``nyquist-case-1.9``).

Timing and power
----------------

The sign-off's extraction leaves the fill out (pending row
``fill-extraction``: 373,691 wires on this run's filled ``tical``, as without
fill, against 902,585 in the own extraction with the fill), so the figures
with fill come from the own extraction of the same run. Release 1.8's
figures (run ``signoff-1.8-final``) are in parentheses.

===============================  =====================  =====================  =====================  =====================
figure                           ``tical``              ``tical_narrow``       ``tical_160``          ``tical_narrow_160``
===============================  =====================  =====================  =====================  =====================
power recovery in the ECO stage  aimed at 0.57 ns       aimed at 0.45 ns       none (0.370 ns)        none (0.525 ns)
setup slack, sign-off, ns        +0.512 (+0.583)        +0.405 (+0.466)        +0.465 (+0.464)        +0.554 (+0.614)
setup slack with fill, ns        +0.387 (+0.463)        +0.235 (+0.281)        +0.337 (+0.394)        +0.447 (+0.514)
fill's cost on the worst slack   0.125 (0.119)          0.170 (0.184)          0.128 (0.070)          0.107 (0.100)
largest cost on one endpoint     0.287 (0.245)          0.178 (0.242)          0.263 (0.333)          0.182 (0.177)
hold slack, sign-off, ns         +0.079 (+0.070)        +0.087 (+0.085)        +0.080 (+0.081)        +0.075 (+0.078)
hold slack with fill, ns         +0.087 (+0.075)        +0.088 (+0.090)        +0.082 (+0.086)        +0.088 (+0.086)
shift setup with fill, ns        +1.108 (+1.754)        +1.207 (+1.499)        +1.109 (+0.876)        +1.112 (+1.111)
power, sign-off, mW              39.582 (39.987)        39.662 (39.310)        45.610 (44.845)        45.276 (44.802)
power with fill, mW              39.973 (40.383)        40.034 (39.682)        46.039 (45.267)        45.679 (45.189)
SRAM power with fill, mW         18.979 (18.982)        18.976 (18.977)        21.699 (21.683)        21.683 (21.679)
clock network with fill, mW      4.139 (4.705)          4.230 (4.171)          4.889 (4.320)          4.686 (4.381)
logic power with fill, mW        20.994 (21.401)        21.058 (20.705)        24.340 (23.583)        23.996 (23.510)
headroom on the logic aim, mW    0.768 (0.361)          0.430 (0.783)          0.292 (1.049)          0.694 (1.180)
synthesized cells                43,184 (42,537)        43,184                 43,745 (43,318)        43,745
placed cells, sign-off           51,577                 51,077                 52,660                 51,957
placement density, own check     57.9%                  64.5%                  58.8%                  65.3%
static IR drop                   0.08% (0.08%)          0.08% (0.08%)          0.11% (0.10%)          0.10% (0.09%)
DRC markers, LVS                 0, clean               0, clean               0, clean               0, clean
spare groups' worst reach        146.3 um of 150        142.4 um               147.0 um               146.5 um
block cycles                     2,376                  2,376                  2,376                  2,376
===============================  =====================  =====================  =====================  =====================

Release 1.4's logic power is 24.180, 23.875, 27.369 and 27.433 mW (run
``power-baseline-1.4``), so the release 1.5 aim is at most 21.762, 21.488,
24.632 and 24.690 mW. Every layout keeps at least 0.2 ns of setup slack with
fill at the slow corner with 5% OCV and the setup uncertainty, hold positive
at the fast corner in both modes, and at least 0.2 mW of headroom on the
logic aim. The layouts moved by up to 0.77 mW against release 1.8, above the
0.1 mW spread between rebuilds of one commit, because the RTL, the
synthesis and every placement are new. Against release 1.8's targets:

* Clock network with fill at or below release 1.6 (4.851 / 4.196 / 5.082 /
  4.347 mW, plus 0.1 mW in the 140 MHz layouts): met in ``tical``,
  ``tical_narrow`` (0.034 mW above, within the 0.1 mW) and ``tical_160``;
  ``tical_narrow_160`` draws 4.686 mW (pending row
  ``clock-tical_narrow_160``).
* Logic, SRAM and total power with fill not above release 1.7: met in
  ``tical``; missed by ``tical_narrow``'s logic and total and by the SRAM
  power of both 160 MHz layouts (pending row ``power-1.7``).
* The fill cost: over the budget in every layout (pending row
  ``fill-cost``), with 65 / 26 / 106 / 42 endpoints over it.
* The ECO stage's timing: within 0.01 ns of the sign-off in every layout.

No attempt was made on these power and fill-cost misses in this release.

Handshake crossings
-------------------

Every layout meets the 1.25 ns bound with about 0.5 ns to spare, and the
crossings are not the worst paths of any layout with fill. The hand-off's
clock report (run ``handoff-1.9``) measured, at the slow corner with the
fill, request and acknowledge delays of 0.687 and 0.739 ns in ``tical``,
0.692 and 0.748 ns in ``tical_narrow``, 0.690 and 0.741 ns in ``tical_160``
and 0.656 and 0.698 ns in ``tical_narrow_160``, at most 1.44 ns together
against the 2.5 ns that a 12.5 ns ``clk`` leaves. The ECO stage's log shows
them beside the margin it judges::

    eco: before setup 0.545 ns (margin 0.50 ns), handshake crossings 0.511 ns, hold 0.040 ns, 1369 slew, capacitance or fanout misses
    eco: after setup 0.521 ns apart from the handshake crossings, 0.512 ns with them, hold 0.077 ns, 0 slew misses

Density and keep-out
--------------------

``make density-report`` of each filled layout: every 800 um window rule and
global maximum met; every global minimum met but Metal5 of ``tical_160``,
34.78% (release 1.8: 34.99%), within 0.5 points of release 1.7's; the table
is in the integration notes, section Metal fill. The fuse-bank DRC found no
marker in any layout, and the layers check's nearest NWell lay 2.59 to
2.64 um from the keep-out (clearance 2.20 um), Activ 1.50 um (1.00) and
metal 1.09 um or more (0.60).

Not checked
-----------

No bench run drives the block at the longest ``clk`` period of 12.5 ns,
since the RTL alone holds up to 13.33 ns and the bound is a matter of the
layout's delays, which the sign-off times. The narrow layouts' release
sign-offs ran from the 82nd minute, after their sign-offs had recorded their
figures (run ``release-1.9``).
