Run signoff-1.10-final
======================

``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
``0933973`` (build folder empty), seven threads per grade, 80 minutes. The
shell that was to write make's exit status was stopped while the run went
on, so the status itself is not in the log; the log shows each step that the
target's status is made of passing: ``signoff-grade: grade 140 passed``,
``signoff-grade: grade 160 passed``, tones 36 of 36 and the simulator's 12 of
12, so by the make file's rules it ended with 0. Excerpts of the four
sign-offs are in ``runs/excerpts/signoff-1.10-final-LEVEL.rst``, and
``runs/signoff.csv`` holds the figures as the run recorded them.

How release 1.10 got here
-------------------------

A new run of all four layouts, not a functional ECO of release 1.8: any logic
added to release 1.8's ``tical_narrow``, which met release 1.7's logic power
by 0.001 mW, sees the butterfly's data in nearly every cycle, so it would
have missed that target too (run ``signoff-1.10``). The RTL keeps only the
bin-256 logic that decides (commit ``f4ec02e``), the ECO stage counts the
output ports' hold budgets as the sign-off does (``6569dc3``), and
``tical_narrow`` repairs to 0.39 ns (``0933973``). ``tical``, ``tical_160``
and ``tical_narrow_160`` are the same as in run ``signoff-1.10``, to the last
digit of every figure below; ``tical_narrow`` is new.

Results
-------

SIGNOFF PASS on all four filled layouts (29, 30, 29 and 30 items); ECO
correlation within 0.01 ns in all four; fill-repeat the same fill in all four;
every floorplan and own check passes; the fill cost is over its budget
(pending row ``fill-cost``); tones 36 of 36; simulator 12 of 12.

==================================  ================  ================  ================  ==================
figure                              tical             tical_narrow      tical_160         tical_narrow_160
==================================  ================  ================  ================  ==================
synthesized cells                   42,596            42,596            43,493            43,493
placed cells                        51,345            50,648            51,676            51,464
placement density (at most 65%)     57.3%             64.1%             58.1%             64.4%
setup slack, sign-off, ns           +0.499            +0.513            +0.480            +0.352
setup slack with fill, ns           +0.332            +0.511            +0.378            +0.334
hold slack with fill, fast, ns      +0.082            +0.077            +0.076            +0.089
shift setup with fill, ns           +1.358            +1.672            +0.927            +1.408
power with fill, mW                 39.700 (40.488)   39.704 (39.685)   45.781 (46.283)   45.540 (46.262)
SRAM power with fill, mW            18.974 (18.982)   18.977 (18.979)   21.674 (21.685)   21.679 (21.681)
clock network with fill, mW         4.070 (4.851)     4.091 (4.196)     4.682 (5.082)     4.461 (4.381)
logic power with fill, mW           20.726 (21.506)   20.727 (20.706)   24.107 (24.597)   23.861 (24.580)
logic against release 1.4           -14.3%            -13.2%            -11.9%            -13.0%
headroom on the logic aim, mW       1.036             0.761             0.525             0.829
fill's cost on the worst slack, ns  0.166             0.002             0.101             0.018
largest cost on one endpoint, ns    0.266             0.171             0.244             0.209
static IR drop                      0.09%             0.14%             0.09%             0.09%
spare groups' worst reach           144.2 um of 150   147.1 um          147.4 um          147.6 um
block cycles                        2,376             2,376             2,376             2,376
==================================  ================  ================  ================  ==================

The targets are in parentheses: release 1.7's figures, and for the clock
network release 1.6's, which the 140 MHz layouts may exceed by 0.1 mW, with
release 1.8's 4.381 mW for ``tical_narrow_160``. Two are missed: ``tical_narrow``'s logic and total
power, by 0.021 and 0.019 mW (pending row ``power-1.7``), and
``tical_narrow_160``'s clock network, by 0.080 mW (pending row
``clock-tical_narrow_160``). Against release 1.9 the power with fill fell by
0.273, 0.330, 0.258 and 0.139 mW; against release 1.8 it is 0.683 mW lower in
``tical``, 0.022 mW higher in ``tical_narrow``, 0.514 and 0.351 mW higher in
the 160 MHz layouts, whose release 1.7 targets lie about 1 mW above.

The ECO stage recovered no power in any layout. In ``tical_narrow`` the
worst slack before the recovery was 0.631 ns against an aim of 0.44 ns, yet
the router took every try back (worst endpoint the acknowledge
synchronizer's data pin at 0.513 ns against its bound); this layout keeps
0.311 ns more setup slack with fill than the 0.2 ns it needs.

Density: every global minimum is met but Metal3 of ``tical_narrow_160``,
34.83% against 35%, which is reported for the chip to close.

Fill extraction
---------------

The sign-off's extraction of the filled ``tical`` took 372,021 wires, as the
own extraction without fill; with the fill the own extraction took 900,130
wires, 528,109 of them fill. The sign-off's setup slack of that layout,
+0.499 ns, is the own figure without fill (pending row ``fill-extraction``,
tried again).
