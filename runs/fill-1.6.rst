Metal fill of release 1.6
=========================

Every layout of release 1.6 ends with a fill stage (``flow/fill.mk``). It
takes the spare-cell stage's database, removes any fill already there, runs
the router's fill command over the die with the rules of
``flow/fill_rules.json``, deletes the Metal1 to Metal4 fill inside the
keep-out grown by 1.0 um, and deletes the fill within its layer's spacing of
the die edge (1.0 um, TopMetal1 4.9 um). The flow then writes the DEF and
merges the GDS, and ``scripts/fill_gds.py`` adds the Activ and GatPoly fill
and the no-fill marks to the GDS alone.

Fill shapes (run fill-trial-1.6)
--------------------------------

Each rule set was tried on the wide 140 MHz layout of release 1.5 with the
stage as it stands, so every figure is after the keep-out and edge clearing.
The figures are the fill's own area over the die. The layout before fill has
27.30% Metal1, 12.82% Metal2, 16.09% Metal3, 13.31% Metal4, 11.79% Metal5 and
6.74% TopMetal1 (run ``density-unfilled``), so a metal layer needs about 23
points of fill to reach 35% and Metal1 about 8.

==============================================  ======  ======  ======  ======  ======  =========
rules                                           Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1
==============================================  ======  ======  ======  ======  ======  =========
the flow's own (2 x 5 um, 1.0 um to metal)      1.86    6.76    6.86    15.58   20.55   29.73
kit sizes, 3 and 1 um squares at 1.0 um         7.52    10.34   8.96    19.03   25.02   39.34
Metal2 to Metal4 at 4 to 1 um, 0.42 um          5.17    24.77   20.73   28.58   25.02   20.17
Metal1 2.4 and 1 um squares at 0.42 um          7.52
Metal1 5 x 2.4 to 1 um at 0.42 um               11.99
Metal1 5 x 2 to 1 um at 0.6 um (kept)           10.59   24.77   20.73   26.01   25.02   20.17
==============================================  ======  ======  ======  ======  ======  =========

The flow's own rules also draw 47% of TopMetal2, which the block leaves to
the chip, so they are not used. Its 2 um Metal1 fill with 1.0 um to metal
does not fit between the 3.78 um rows' rails. The kept Metal1 shapes are
2 um tall at 0.6 um from other metal, which fits the 3.34 um gap between the
rails over filler cells. Metal2 and Metal3 carry most of the signal wiring
and reach 35% only with fill at the kit's 0.42 um from metal. Metal4 keeps
0.7 um, Metal5 1.0 um and TopMetal1 3.0 um, and TopMetal1 takes 5 um squares
4.5 um apart, so that each layer ends two to four points above its minimum.
Activ fill is the kit's 3.4 um square on a 5.0 um pitch, and GatPoly fill a
5.0 x 1.4 um strip across every other square, outside every cell and filler
cell (runs ``fill-gds-faults`` and the GDS fill record). The kit's own fill
scripts were not used, so no temporary seal ring was drawn and none reaches
a hand-off GDS.

Density
-------

The density report (``make density-report``) ran the kit's density rules on
each filled GDS in run ``signoff-1.6`` and passed on all four: no window rule
and no global maximum is missed, and every global minimum is met, Activ's
35% included. The figures before fill come from the same report on the
spare-cell layouts that the fill stage starts from (run
``density-unfilled-1.6``), which failed the Metal1 to Metal5 window minimums
(M1Fil.h to M5Fil.h) as it must.

=========  ============  ================  =============  ====================
global, %  ``tical``     ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
=========  ============  ================  =============  ====================
Activ      30.7 to 35.4  30.8 to 35.8      30.7 to 35.4   30.9 to 35.8
GatPoly    18.1 to 19.4  16.9 to 18.3      18.0 to 19.3   16.9 to 18.3
Metal1     27.3 to 37.9  28.3 to 37.7      27.3 to 37.8   28.4 to 37.7
Metal2     12.8 to 37.6  13.6 to 36.1      12.9 to 37.1   13.6 to 36.0
Metal3     16.1 to 36.8  17.1 to 35.7      16.0 to 36.5   17.1 to 35.2
Metal4     13.3 to 39.3  14.2 to 38.4      13.4 to 38.9   14.1 to 38.4
Metal5     11.8 to 36.8  12.4 to 36.9      12.1 to 35.9   12.3 to 36.0
TopMetal1  6.7 to 26.9   6.9 to 26.9       6.7 to 26.9    6.9 to 26.9
=========  ============  ================  =============  ====================

In ``tical`` the lowest 800 um window of each layer after fill is the
south-west one, which holds the keep-out, except on Metal5. The highest
window of any layout is 43.2% (Metal4, ``tical``), against the 75% maximum:

================  =========  ================  =============  ====================
lowest window, %  ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
================  =========  ================  =============  ====================
Activ             31.2       31.7              31.1           31.7
Metal1            32.8       32.8              32.9           32.9
Metal2            33.3       32.1              33.3           32.3
Metal3            31.8       31.0              31.8           31.5
Metal4            36.2       35.0              37.0           35.9
Metal5            33.2       33.4              32.7           33.3
================  =========  ================  =============  ====================

The full table of every layer and window before and after fill is in the
generated record of the fill's density. The sign-off's own density option
is not set, because its deck also holds the block to the TopMetal2 minimum
of 25%, which a block that leaves TopMetal2 to the chip cannot meet.

The stage run again
-------------------

``make fill-repeat`` runs the stage a second time on its own result. It
removed all 534,001 shapes of the wide 140 MHz layout and drew the same list
again. Given rules with Metal1 1.0 um apart in place of 1.2 um for its second
run, it failed (run ``fill-repeat-fault``)::

    fill-repeat: tical first 542126 shapes, again 550463
    fill-repeat: FAIL the fill differs

Timing and power with fill
--------------------------

The sign-off's extraction leaves the fill out, so its slack and power of the
filled layouts equal those without fill (record of the extraction with fill,
run ``fill-extraction``). ``make signoff`` therefore runs the project's own
extraction with the fill as ground wiring, which is the most that floating
fill can add, and times and powers every layout with and without it (run
``signoff-1.6``, ``scripts/fill_analysis.mk``). Setup is the functional mode
at the slow corner with 5% OCV and the setup uncertainty, hold the fast
corner, and power the typical corner over the workload window.

============================  ================  ================  ================  ====================
figure, without to with fill  ``tical``         ``tical_narrow``  ``tical_160``     ``tical_narrow_160``
============================  ================  ================  ================  ====================
setup slack, ns               0.880 to 0.723    0.375 to 0.248    0.609 to 0.398    0.610 to 0.264
hold slack, ns                0.061 to 0.070    0.046 to 0.058    0.080 to 0.086    0.047 to 0.061
shift setup slack, ns         1.800 to 1.570    1.529 to 1.312    1.142 to 0.874    1.764 to 1.642
total power, mW               40.205 to 40.619  39.362 to 39.747  45.616 to 46.063  44.904 to 45.313
SRAM power, mW                18.978 to 18.985  18.974 to 18.979  21.679 to 21.684  21.680 to 21.685
clock network, mW             4.555 to 4.751    3.897 to 4.096    4.875 to 5.082    4.154 to 4.347
logic power, mW               21.227 to 21.635  20.389 to 20.768  23.938 to 24.379  23.223 to 23.628
============================  ================  ================  ================  ====================

Every layout keeps at least 0.2 ns of setup slack with fill, and hold grows,
because the data paths slow more than the clock tree. The fill adds 0.38 to
0.45 mW, about half of it in the clock network. Against release 1.4 the
logic power with fill stays below the release 1.5 aim of 90% in every layout:

======================  =========  ================  =============  ====================
logic power, mW         ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
======================  =========  ================  =============  ====================
release 1.4             24.180     23.875            27.369         27.433
aim, 90% of 1.4         21.762     21.488            24.632         24.690
release 1.5             21.227     20.357            23.938         23.223
release 1.6 with fill   21.635     20.768            24.379         23.628
against release 1.4     -10.5%     -13.0%            -10.9%         -13.9%
fill's share            0.408      0.379             0.441          0.405
======================  =========  ================  =============  ====================

By class, the fill's power goes mostly to the clock network, whose wires
are long and switch every cycle. The release 1.4 and 1.5 figures are those
of run ``power-1.5``, and the release 1.6 figures those of run
``fill-classes-1.6``, the own power with fill split by class on the layouts
of run ``signoff-1.6`` (``fill_power.tcl`` as of that run's record commit,
which counts the flip-flops and latches that drive no clock as registers and
the cells named by the repairs as repair buffers):

==============  ========================  ========================  ========================  ========================
class, mW       ``tical``                 ``tical_narrow``          ``tical_160``             ``tical_narrow_160``
                1.4 / 1.5 / 1.6           1.4 / 1.5 / 1.6           1.4 / 1.5 / 1.6           1.4 / 1.5 / 1.6
==============  ========================  ========================  ========================  ========================
clock network   5.466 / 4.555 / 4.751     5.252 / 3.894 / 4.096     5.954 / 4.875 / 5.082     6.047 / 4.154 / 4.347
registers       13.674 / 11.576 / 11.659  13.625 / 11.615 / 11.698  15.655 / 13.298 / 13.397  15.646 / 13.218 / 13.308
repair buffers  1.404 / 1.485 / 1.548     1.343 / 1.282 / 1.331     1.524 / 1.542 / 1.602     1.447 / 1.540 / 1.590
other logic     3.636 / 3.611 / 3.677     3.655 / 3.567 / 3.642     4.235 / 4.223 / 4.299     4.294 / 4.312 / 4.384
SRAMs           19.089 / 18.978 / 18.985  19.091 / 18.973 / 18.979  21.831 / 21.679 / 21.684  21.822 / 21.680 / 21.685
==============  ========================  ========================  ========================  ========================

The fill adds 0.19 to 0.21 mW to the clock network, 0.08 to 0.10 mW to the
registers, 0.04 to 0.06 mW to the repair buffers and 0.06 to 0.08 mW to the
other logic in each layout. Without fill the own split gives release 1.5's
classes to the microwatt in the three layouts that keep their databases.

The SRAM power with fill (18.985, 18.979, 21.684 and 21.685 mW) and the
totals stay below release 1.4's (19.089, 19.091, 21.831, 21.822 mW and
43.269, 42.966, 49.200, 49.255 mW). ``tical`` keeps 0.127 mW of its
headroom and ``tical_160`` 0.253 mW. ``tical_narrow``'s figures without fill
are those of its new implementation (run ``narrow-tree-1.6``), whose logic
power is 0.032 mW above release 1.5's.

The keep-out corner
-------------------

.. image:: ../doc/fill_keepout_corner.png

``make fill-picture`` draws 90 x 60 um of the filled wide 140 MHz layout
around the keep-out's north-east corner at (364.32, 287.28) um, with Metal1
and its fill, Metal2 fill, and the Activ and GatPoly fill. The keep-out is
the empty lower-left area. East of it, the rows hold cells with Metal1 fill
in the filler cells' gaps between the rails. North of it lies the halo below
the capture SRAM, which has no rows, so it takes Activ squares crossed by
GatPoly strips on every other square, with Metal1 and Metal2 fill around
them. No shape of these layers lies in the keep-out, and the fill stays
clear of its edges.
