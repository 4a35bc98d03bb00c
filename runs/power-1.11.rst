Power attempts of release 1.11 (run power-1.11)
===============================================

Run ``signoff-1.10-final`` (clean clone of ``0933973``) left two power
figures of release 1.10 above their targets: ``tical_narrow``'s logic and
total power with fill, 20.727 and 39.704 mW against release 1.7's 20.706 and
39.685 mW, and ``tical_narrow_160``'s clock network with fill, 4.461 mW
against release 1.8's 4.381 mW. Its ECO stage's power recovery had sized no
cell in any layout, with the cause not found. This record holds the cause,
the change of the ECO stage that followed, and three attempts on the clock
network.

Method
------

Every build below started from a copy of run ``signoff-1.10-final``'s
build folder in the working tree, with only the change named, and ran the
flow at seven threads as ``make signoff`` does. Power is the sign-off's power
check alone (``signoff run signoff/LEVEL.toml --only power``) for the
workload's activity, then ``make -f scripts/fill_analysis.mk fill-timing
fill-power FILLED=1`` with the own extraction of the filled layout. The probes
of the recovery are sessions of the router on ``tical_narrow``'s routed
database before its ECO stage, with the stage's constraints, extracted wires
and slew bound, after its ``repair_design``; their power is the session's own
at the slow corner with the timer's default activity, so it shows the
direction of a change and not a figure of the workload. The spread between
builds of the same settings is about 0.1 mW (run ``slew-bound-1.8``), so a
saving below that is not shown to come from its measure, though the figure
that a build gives is the figure of that layout.

Why the recovery sized nothing in ``tical_narrow``
--------------------------------------------------

``tical_narrow``'s worst endpoint before the recovery was the acknowledge
crossing, +0.513 ns against its 1.25 ns bound; the worst clock path had
+0.631 ns, and the recovery aimed at 0.44 to 0.48 ns. The router's log of
run ``signoff-1.10-final`` shows a call at 0.46 ns that sized 1,248 cells,
ended with the worst slack at +0.463 ns and was taken back whole, because the
worst slack of all endpoints ended lower than it began (the crossing's
+0.513 ns). The calls at the other aims sized nothing.

=====================================  =========================  ==========================
probe                                  cells changed              session power, mW
=====================================  =========================  ==========================
aim 0.53 ns, above the crossing        0 (the crossing misses     no change
                                       the aim, taken back)
aim 0.44 ns, crossings excepted        1,375; flip-flops of       +0.106 (registers +0.365,
                                       drive 2 from 87 to 259     logic cells -0.271)
aim 0.44 ns, crossings excepted,       1,119; none of drive 2     -0.290 (registers -0.002,
registers kept                         added                      logic cells -0.287)
as above, registers of drive 2         87 of 87 flip-flops, then  -0.351 (-0.073 by the
sized to drive 1 first                 1,119                      flip-flops, -0.278 by the
                                                                  recovery)
=====================================  =========================  ==========================

With the two crossing endpoints excepted in the session the recovery works,
but it saves area, not power: it sized flip-flops up to size their logic
down, and a flip-flop's clock pin switches at every edge. A build with the
crossings excepted alone confirmed it at the workload: the sign-off's power
rose from 39.320 to 39.348 mW and the logic power with fill from 20.727 to
20.753 mW.

The change
----------

The ECO stage (commit ``8072300``) now excepts the two handshake endpoints
for the recovery alone and takes the exception off before the setup and hold
repairs, keeps every register out of the recovery with the hold buffers,
clock network cells and port buffers, and first sizes each register of a
larger drive to drive 1 where every pin of it keeps the recovery's aim. The
sign-off holds the crossings to their bound as before. ``tical``,
``tical_160`` and ``tical_narrow_160`` have no slack above their aims and take
neither step.

Built from run ``signoff-1.10-final``'s databases, ``tical_narrow``'s stage
sized 87 of 87 flip-flops of drive 2 to drive 1 (worst clock slack 0.631 to
0.589 ns), and the recovery at 0.44 ns resized 1,096 cells (316 up, 780
down) and added 5 buffers; after routing the worst slack was +0.440 ns,
with the crossings too, and hold +0.085 ns.

==================================  =======================  ==================
figure, ``tical_narrow``            ``signoff-1.10-final``   this build
==================================  =======================  ==================
sign-off power without fill, mW     39.320                   39.277
power with fill, mW                 39.704                   39.661
logic power with fill, mW           20.727                   20.684
register power with fill, mW        11.407                   11.380
clock network with fill, mW         4.091                    4.098
setup with fill, slow corner, ns    +0.511 (a crossing)      +0.282
==================================  =======================  ==================

Two faults of this change came out in the first clean build (run
``signoff-1.11``) and were mended in commit ``bdcd6d1``. Taking the
exception off the two pins also took off the 1.25 ns bounds that end on
them, so the rest of each ECO stage repaired against the clock-to-clock
bound; the stage now sets the two bounds again from the constraints that
the session wrote and stops if a crossing's slack moved by more than
0.05 ns. With the bounds left off on purpose the check stopped the stage on
``tical_narrow`` (request crossing +0.573 ns before the recovery, +6.463 ns
after). The register sizing compared the timer's pin slack, which is in ns,
as if it were in seconds, so it sized every register down whatever its
slack; with the comparison in ns it still sizes 87 of 87 in
``tical_narrow`` at the aim of 0.44 ns, and at an aim of 0.62 ns
(``ECO_RECOVERY_ALLOWANCE`` 0.23 in a probe) it kept one of the 87.

Both of release 1.7's figures (20.706 and 39.685 mW) are met in this build,
by 0.022 and 0.024 mW, below the spread between builds; the clean build of
run ``signoff-1.11`` gives the release's figures.

Clock network of ``tical_narrow_160``
-------------------------------------

Its tree holds 999 cells on ``clk`` and 27 on ``ring_clk``; 4.285 of its
4.461 mW are drawn without fill. Three measures were built, none lower:

=============================================  =================  =================
measure                                        clock network      power with fill,
                                               with fill, mW      mW
=============================================  =================  =================
release 1.10 (run ``signoff-1.10-final``)      4.461              45.540
tree from inverters of drive 2 to 16, as in    4.664              45.814
``tical_narrow``
tree without the non-default rule on its       4.477              45.623
upper levels
tree builder told not to delay a tree for      tree unchanged,    not built further
another (laypnr's own option)                  cell for cell
=============================================  =================  =================

The inverter tree put 764 inverters of drive 4 at the leaves, where the
buffer tree had 322 of drive 4 and 422 of drive 2. The ``ring_clk`` tree (0.20
mW of the 4.285) is long because of the pins: ``ring_clk`` enters on the north
edge at x = 182 um and the ring's data pins lie on the south edge at x = 424
to 560 um, so the 66 ring registers sit at y = 382 to 586 um, about 1 mm of
trunk from their clock pin; built alone it reached 1.1 ns of latency. The
pins are those of the hand-off LEF of release 1.4 and are not moved. Keeping
the fill back from the 375 clock nets that draw the most (30,029 um of
Metal4 and 40,728 um of Metal5 wire) was weighed but not built: the layers
above and below them hold 2.6 points (Metal4) and 1.9 points (TopMetal1) of
density above their minimums, and the same measure on every clock net of
``tical_narrow`` gave 0.035 mW in run ``power-1.8``. The target stays
pending.
