Density of the filled layouts
=============================

Release 1.6 fills every layout as its last stage, with metal fill in the
flow and Activ and GatPoly fill added to the GDS. The density report holds
each filled GDS to the kit's density rules. You run it on both outlines of a
grade with::

    make -f scripts/checks.mk density-report GRADE=140

Add ``OUTLINE=tical_narrow`` to report one outline. Each layout gets its
work folder ``build/grade_<GRADE>/density/<level>``, which holds the deck's
log and report database and ``density.json`` with every figure.

The report (``scripts/density_report.py``) first computes the figure of every
rule itself with KLayout's database module, from the layers, chip area and
windows of the kit's density deck and the rule values of the kit's rule
file, read at run time. It then runs the deck (``run_drc.py --density_only``
on 4 threads) and reads its report database. Each rule is printed as it is
figured, followed by a table of all rules and the verdict.

======  ==============================================================  ======================
status  meaning                                                         verdict
======  ==============================================================  ======================
PASS    the figure meets the limit                                      passes
FAIL    a window rule or a global maximum is missed, or a wide plate's  fails
        slit share is under Slt.i
BELOW   a global minimum is missed                                      passes, listed for the
                                                                        chip to close
======  ==============================================================  ======================

The global minimums hold for the whole chip, so a miss of the block alone is
reported to the chip and does not fail. TopMetal2 is the chip's layer, and
the block draws none. Its rules are printed with their figures and never
count in the verdict.

The report fails (exit 1) when a counted rule fails, and also when the own
figures and the deck disagree. Every rule must be missed in both or in
neither, each marker of the deck must lie on one of the own windows (or the
chip box) with the same ratio to 0.001%, and each global density must match
the deck's density table to 0.006%. The report is not made (exit 2) when the
GDS cannot be read, the deck exits with neither 0 nor 1, or it leaves no
report database, one that cannot be read or no density table in its log.

==========================  ======================  ==============================================
make variable               default                 use
==========================  ======================  ==============================================
``DENSITY_GDS_VARIANT``     ``fill``                flow variant after the outline's ``base_`` or
                                                    ``narrow_``
``DENSITY_GDS_FILE``        ``6_final_fill.gds``    file name in that variant's results
``DENSITY_THREADS``         ``4``                   threads of the deck
``DENSITY_GDS``             none                    one GDS to report instead, with ``LEVEL_NAME``
                                                    naming its work folder
==========================  ======================  ==============================================


Windows
-------

The window rules (AFil.g2, AFil.g3 and M1Fil.h to M5Fil.h, M1Fil.k to
M5Fil.k) take windows of 800 x 800 um stepped by 400 um from the lower left
corner of the chip box. The chip box is the layout's extent, because the
layouts hold no prBoundary (189/0) or EdgeSeal boundary (39/4), either of
which would take its place. Where the steps do not reach the top or right
edge, the deck adds a row and a column of windows that end on that edge, and
windows that leave the box are dropped. With a height of 1137.78 um, the
rows start at 0 and 337.78 um. The wide outline (1820.64 um) has columns at
0, 400, 800 and 1020.64 um, and the narrow outline (1700.64 um) at 0, 400,
800 and 900.64 um. Both therefore have 8 windows.


Report seen failing without fill
--------------------------------

Run ``density-unfilled`` reported the unfilled GDS of release 1.5
(``build/grade_140/flow/results/ihp-sg13g2/tical/base_spare/6_final.gds``,
MD5 ``80f3aa46323b66e993daa1f201e84d6d``), which must fail on the metal
window minimums::

    make -f scripts/checks.mk density-report \
        DENSITY_GDS=build/grade_140/flow/results/ihp-sg13g2/tical/base_spare/6_final.gds \
        LEVEL_NAME=density-unfilled

It took 6 minutes 8 seconds, of which the own figures took 54 seconds and
the deck 313 seconds on 4 threads. The deck reported the same 13 rules that
the own figures miss, with the same windows and ratios, so no cross-check
message was printed. No metal has a plate wider than 35 um, so the slit
rules have no figure. The figures of the run:

==========  ======  ================  ======  =======  ================  ==================
layer       global  global limits     lowest  highest  window limits     missed
                                      window  window
==========  ======  ================  ======  =======  ================  ==================
Activ       30.72%  35% min, 55% max  27.43%  33.76%   25% min, 65% max  AFil.g (BELOW)
GatPoly     18.05%  15% min
Metal1      27.30%  35% min, 60% max  24.50%  29.66%   25% min, 75% max  M1.j (BELOW),
                                                                         M1Fil.h
Metal2      12.82%  35% min, 60% max  11.22%  15.69%   25% min, 75% max  M2.j (BELOW),
                                                                         M2Fil.h
Metal3      16.09%  35% min, 60% max  14.43%  19.47%   25% min, 75% max  M3.j (BELOW),
                                                                         M3Fil.h
Metal4      13.31%  35% min, 60% max  11.08%  17.29%   25% min, 75% max  M4.j (BELOW),
                                                                         M4Fil.h
Metal5      11.79%  35% min, 60% max  10.69%  14.51%   25% min, 75% max  M5.j (BELOW),
                                                                         M5Fil.h
TopMetal1   6.74%   25% min, 70% max                                     TM1.c (BELOW)
TopMetal2   0.00%   25% min, 70% max                                     TM2.c (not in the
                                                                         verdict)
LBE         0.00%   20% max
==========  ======  ================  ======  =======  ================  ==================

The lines of the failed window rules and the verdict::

    density: M1Fil.h    24.50%   25.00%  min  window  FAIL  at [0.0, 0.0]
    density: M2Fil.h    11.22%   25.00%  min  window  FAIL  at [0.0, 0.0]
    density: M3Fil.h    14.43%   25.00%  min  window  FAIL  at [0.0, 0.0]
    density: M4Fil.h    11.08%   25.00%  min  window  FAIL  at [0.0, 0.0]
    density: M5Fil.h    10.69%   25.00%  min  window  FAIL  at [0.0, 337.78]
    density: TM2.c       0.00%   25.00%  min  global  BELOW  (chip layer, the block draws none, not in the verdict)
    density: below global minimum, for the chip to close: AFil.g M1.j M2.j M3.j M4.j M5.j TM1.c
    density: FAIL density-unfilled: M1Fil.h M2Fil.h M3Fil.h M4Fil.h M5Fil.h violated (367 s)
    density report: 1 of 1 layouts failed

Only Metal1 fails in a single window, the one at the lower left corner,
which holds the keep-out for the fuse bank.

Filled layouts
--------------

In run ``signoff-1.6`` the report passed on all four filled layouts, with
every global minimum met. The record of the fill gives the figures, and the
generated record of the fill's density gives every layer and window before
and after fill. The sign-off's own density option is not set, because its
deck also holds the block to the TopMetal2 minimum of 25%, which a block that
leaves TopMetal2 to the chip cannot meet. This report leaves TopMetal2 out of
its verdict for the same reason and prints its figure.
