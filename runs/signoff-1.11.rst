Run signoff-1.11
================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
``bdcd6d1`` (build folder empty), seven threads per grade, 119 minutes, exit
status 0 (``make signoff exit status 0`` at the end of its log): both
``signoff-grade`` steps passed, tones 36 of 36 and the simulator's 12 of 12.
Excerpts of the four sign-offs are in ``runs/excerpts/signoff-1.11-LEVEL.rst``,
and ``runs/signoff.csv`` holds the figures as the run recorded them.

First build
-----------

A first clean build of commit ``34c6618`` (the power recovery of commit
``8072300``) also ended with SIGNOFF PASS on all four layouts, but its ECO
logs showed that taking the recovery's exception off the two handshake pins
had also taken off their 1.25 ns bounds for the rest of each stage:
``tical_narrow_160``'s stage reported its worst slack with the crossings at
+0.513 ns, the same as without them, where release 1.10's gave +0.356 ns, and
it ran two repair rounds in place of three, which gave a different layout
(clock network with fill 4.456 mW, power with fill 45.521 mW). The build was
stopped before its release runs, and commit ``bdcd6d1`` sets the bounds again
(run ``power-1.11``).

Results
-------

SIGNOFF PASS on all four filled layouts (29, 30, 29 and 30 items); ECO
correlation within 0.01 ns in all four; fill-repeat the same fill in all four;
every floorplan and own check passes; the fill cost is over its budget
(pending row ``fill-cost``). The final DEFs of ``tical``, ``tical_160`` and
``tical_narrow_160`` are byte for byte those of run ``signoff-1.10-final``
(same SHA-256), so their figures are release 1.10's; ``tical_narrow`` is new.

==================================  ================  ================  ================  ==================
figure                              tical             tical_narrow      tical_160         tical_narrow_160
==================================  ================  ================  ================  ==================
synthesized cells                   42,596            42,596            43,493            43,493
placed cells                        51,345            50,704            51,676            51,464
placement density (at most 65%)     57.3%             64.1%             58.1%             64.4%
setup slack, sign-off, ns           +0.499            +0.439            +0.480            +0.352
setup slack with fill, ns           +0.332            +0.284            +0.378            +0.334
hold slack with fill, fast, ns      +0.082            +0.083            +0.076            +0.089
shift setup with fill, ns           +1.358            +1.759            +0.927            +1.408
power with fill, mW                 39.700 (40.488)   39.661 (39.685)   45.781 (46.283)   45.540 (46.262)
SRAM power with fill, mW            18.974 (18.982)   18.976 (18.979)   21.674 (21.685)   21.679 (21.681)
clock network with fill, mW         4.070 (4.851)     4.100 (4.196)     4.682 (5.082)     4.461 (4.381)
logic power with fill, mW           20.726 (21.506)   20.685 (20.706)   24.107 (24.597)   23.861 (24.580)
logic against release 1.4           -14.3%            -13.4%            -11.9%            -13.0%
headroom on the logic aim, mW       1.036             0.803             0.525             0.829
fill's cost on the worst slack, ns  0.166             0.155             0.101             0.018
largest cost on one endpoint, ns    0.266             0.320             0.244             0.209
static IR drop                      0.09%             0.14%             0.09%             0.09%
spare groups' worst reach           144.2 um of 150   143.3 um          147.4 um          147.6 um
block cycles                        2,376             2,376             2,376             2,376
==================================  ================  ================  ================  ==================

The targets are in parentheses: release 1.7's figures, and for the clock
network release 1.6's, which the 140 MHz layouts may exceed by 0.1 mW, with
release 1.8's 4.381 mW for ``tical_narrow_160``. One is missed:
``tical_narrow_160``'s clock network, by 0.080 mW (pending row
``clock-tical_narrow_160``). ``tical_narrow``'s logic and total power, over
in release 1.10, are now 0.021 and 0.024 mW below release 1.7's, less than
the spread between builds (about 0.1 mW), so the margin rests on the build
repeating exactly, as it does at a fixed thread count.

``tical_narrow``'s ECO stage sized 87 of 87 flip-flops of drive 2 to drive 1
and recovered at 0.44 ns (1,096 cells resized, 5 buffers added); against
release 1.10 its sign-off power fell from 39.320 to 39.278 mW, its register
power with fill from 11.407 to 11.379 mW and its logic cells' from 3.661 to
3.638 mW, while its clock network drew 0.009 mW more. Its worst slack with
fill is a clock path now, +0.284 ns, where release 1.10's was a handshake
crossing at +0.511 ns.

Density: every global minimum is met but Metal3 of ``tical_narrow_160``,
34.83% against 35%, which is reported for the chip to close.

Fill extraction
---------------

The sign-off's extraction of the filled ``tical_narrow`` took 367,269
wires, as the own extraction without fill; with the fill the own extraction
took 833,579 wires, with 466,310 fill shapes in the layout. The sign-off's
setup slack of that layout, +0.439 ns, is the own figure without fill
(pending row ``fill-extraction``, tried again).
