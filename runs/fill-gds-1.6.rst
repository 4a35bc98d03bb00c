Activ and GatPoly fill in the GDS
=================================

Release 1.6 fills every layout as its last stage. The router fills Metal1
to Metal5 and TopMetal1 in the routed database, and ``scripts/fill_gds.py``
then adds the Activ and GatPoly fill and the no-fill marks to the merged GDS
alone. The fill stage of the flow runs it on ``6_final.gds`` and writes
``6_final_fill.gds``. You can run it by hand with the kit's Python::

    $PYTHON_EXE scripts/fill_gds.py --gds .../base_fill/6_final.gds \
        --def .../base_fill/6_final.def --out 6_final_fill.gds

The die and the keep-out are read from the DEF. The keep-out is the
placement blockage, or a Metal1 to Metal4 blockage, whose lower left corner
is that of the die. You can give it as ``--keepout X0 Y0 X1 Y1`` in um
instead. The script stops with exit 1 when the DEF has no such blockage or
two different ones, when a blockage line cannot be read, and when the die,
the keep-out or a fill shape is off the 5 nm grid. It stops with exit 2 when
an input is missing.


Where fill goes
---------------

Activ fill is placed in the die less three areas, each grown by 1.5 um: the
extent of every cell placement that holds devices, the keep-out, and the
die edge. The extent of a placement is its cell's bounding box over all
layers, wells included. A cell holds devices when it draws Activ, GatPoly,
Cont, nSD, pSD, TRANS, SalBlock, NWell, nBuLay, ThickGateOx or PWell. This
takes in the standard cells, the filler cells and the SRAMs, and leaves out
the via cells of the routing and the supply grid. The GatPoly region is
built the same way with 1.1 um. Each value is the largest of that filler's
spacings to other layers (AFil.c is 1.1 um, AFil.d and AFil.e are 1.0 um).

=========  ======================  ==========================  =====================
layer      pattern                 spacing to other layers     spacing to own fill
=========  ======================  ==========================  =====================
Activ      3.4 x 3.4 um squares    1.5 um (AFil.i)             0.42 um (AFil.b)
           on a 5.0 um pitch
GatPoly    5.0 x 1.4 um strips     1.1 um (GFil.d to GFil.f)   0.8 um (GFil.c)
           across a square
=========  ======================  ==========================  =====================

The free space is a ring along the die edge with holes for the rows and the
SRAMs, so one grid from the die corner loses a column in most of its narrow
parts. The region is therefore cut into slabs, and each slab is filled from
its own lower left corner. Only whole squares inside the region are kept,
each at least 0.42 um from those already kept. Up to four passes over what
is left take the squares that straddle two slabs. Horizontal and vertical
cuts are both tried, and the one with more squares is kept. A single grid
from the die corner gave 6,459 squares on the wide layout of release 1.5,
and the slabs give 8,459.

A strip is centred on a square and runs along the row, so it overhangs the
square by 0.8 um at both ends (GFil.j asks for 0.18 um). Strips are tried
row by row from the left, and a strip is kept when it lies wholly in the
GatPoly region and at least 0.8 um from the strips already kept. In a full
row this crosses every other square.


No-fill marks
-------------

The marks tell chip fill that the block is filled. They are drawn on
datatype 23 after the fill:

================================  ==========================  ====================================
layer                             GDS layer                   mark
================================  ==========================  ====================================
Activ, Metal1 to Metal4           1, 8, 10, 30, 50            the die with the keep-out cut out
Metal5, TopMetal1                 67, 126                     the whole die
GatPoly, TopMetal2                5, 134                      none
================================  ==========================  ====================================

A GatPoly mark is not drawn, because GFil.i allows a GatPoly:nofill area of
400 x 400 um at most and the kit's DRC checks it. The script prints that as
a note. The block draws nothing on TopMetal2.


Repeated runs
-------------

The script first removes the Activ and GatPoly fill (1/22, 5/22) and every
mark (datatype 23) of the top cell. Metal fill is kept. The GDS writer
orders cells by their index, which follows the order of the file read, so
the cells and layers are made again sorted by name and number before the
fill is drawn. The GDS is written without time stamps. A second run on its
own output then writes the same bytes.

In run ``fill-gds-repeat`` the wide layout of release 1.5 gave
``bf0756d46f507fe03500466360fbdaa3``, and the run on that output removed
12,435 shapes (8,459 squares, 3,969 strips and 7 marks) and wrote a file of
the same MD5. A filled GDS of the fill stage did the same
(``39d382832125dbb8add04a030c18f5fc`` both times). KLayout's layout compare
found both outputs of release 1.5 equal to their inputs, properties
included, once the Activ and GatPoly fill and the marks were deleted.


Fill of the layouts (run fill-gds-test)
---------------------------------------

The script ran on the unfilled GDS of the wide layout of release 1.5
(``base_spare/6_final.gds``, MD5 ``80f3aa46323b66e993daa1f201e84d6d``) and on
the narrow layout of the current development build (``narrow_spare``, MD5
``d91ee48b4bbc03fb1893a6618a6dbaa1``). The narrow layout of release 1.5 had
already been overwritten by that build. Each run took 14 to 15 s and
370 MB at most. The densities are over the die, as the script prints them::

    fill_gds: [   4.5 s] 8459 Activ squares kept
    fill_gds: [   4.6 s] 3969 GatPoly strips on 7893 squares with room for one
    fill_gds: [  13.6 s] Activ density 30.72% drawn, 35.44% with fill, over the die of 2071488 um2

=================================  ====================  ======================
figure                             ``tical``             ``tical_narrow``
                                   (release 1.5)         (development)
=================================  ====================  ======================
die, um2                           2,071,488             1,934,954
extent of cells with devices, um2  1,705,535             1,574,372
Activ fill region, um2             219,748               215,097
Activ squares                      8,459                 8,267
Activ fill, um2                    97,786 (4.72%)        95,567 (4.94%)
GatPoly strips                     3,969                 3,873
GatPoly fill, um2                  27,783 (1.34%)        27,111 (1.40%)
Activ density, drawn               30.72%                30.84%
Activ density with fill            35.44%                35.77%
GatPoly density, drawn             18.05%                16.94%
GatPoly density with fill          19.39%                18.34%
run time                           13.6 s                15.0 s
=================================  ====================  ======================

Both layouts now meet AFil.g (35% at least), by a small margin. The rows
are full of cells and filler cells, so Activ fill only fits outside them.
Of the 8,459 squares of the wide layout, 3,930 lie in the core margins
(20.16 um at the sides, 22.68 um at the top and bottom) and 4,529 in the
parts of the SRAM halos that hold no rows. The free region is 10.6% of the
die, and the pattern covers at most 46% of it, so about 4.9 points are the
most that Activ fill can add to this floorplan.

The same runs on the GDS files of the fill stage, which carry the metal fill
(``base_fill``, MD5 ``d5d1531376dd1dbf54c7c3acbf12b896``, and
``narrow_fill``, MD5 ``372ec112fd778eec7467dfcfb57f5766``), gave the same
squares and strips in 19.2 s and 14.5 s. The narrow output is the fill
stage's own ``6_final_fill.gds`` byte for byte
(``62ee3ef2e3e1bee1769af09c6147f3f6``).


The kit's DRC (run fill-gds-drc)
--------------------------------

The filled wide GDS of the fill stage (``39d382832125dbb8add04a030c18f5fc``)
passed the kit's tables ``activfiller`` and ``gatpolyfiller``
(``run_drc.py --table=activfiller --table=gatpolyfiller``). That runs
AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d, GFil.e and GFil.i, and took
80 s on all 15 threads, the deck's default when ``--density_thr`` is not
given. The narrow development GDS with its fill passed the same tables in
127 s on 3 threads.

The other filler rules (AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a, GFil.b,
GFil.c, GFil.f and GFil.j) are in the kit's extra rules, which run on one
core and are too slow for the whole block. They ran on a copy that holds the
fill and the Activ mark alone (``run_drc.py --no_density``), with 0 errors
on every rule in 10 s. A square added 0.3 um beside the first one and a
strip with a 0.1 um end cap made that run fail::

    Rule AFil.b: 1 error(s)
    Rule GFil.j: 1 error(s)

All FEOL tables (``--no_beol --disable_extra_rules --no_density
--density_thr=4``) ran on the filled wide GDS in 19 min 57 s. They found one
rule, ``metal1_pin_Offgrid``, with 16 markers, all at x = 0.001 and 0.601 um
of the Metal1 pins of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``. No marker
is on the fill.

The kit's density deck (``--density_only --density_thr=3``, 5 min 39 s) on
the same file agreed with the script:

==========  =======  ============
layer       density  kit limits
==========  =======  ============
Activ       35.44%   35% to 55%
GatPoly     19.39%   15% minimum
Metal1      31.58%   35% to 60%
Metal2      38.07%   35% to 60%
Metal3      37.24%   35% to 60%
Metal4      39.58%   35% to 60%
Metal5      37.08%   35% to 60%
TopMetal1   27.08%   25% to 70%
==========  =======  ============

Only M1.j (Metal1 of that development fill) and TM2.c (the block draws no
TopMetal2) were missed. AFil.g2 and AFil.g3 passed in every window.


Floorplan checks of a filled GDS
--------------------------------

``scripts/check_layers.py`` checks the floorplan of a filled GDS when the
file holds fill (datatype 22 on any layer) or when you give ``--filled``, as
``make -f scripts/checks.mk check-layers`` does. The earlier items run as
before. Note that ``no_TopMetal2`` and ``no_TopVia2`` already count every
datatype, so they also hold TopMetal2 fill off the block.

========================  ================================================================
item                      fails when
========================  ================================================================
``fill_shapes``           the GDS holds no fill, or fill on a layer other than Activ,
                          GatPoly, Metal1 to Metal5 and TopMetal1
``filled_keepout``        any layer below Metal5 (every layer but Metal5, TopVia1,
                          TopMetal1, TopVia2, TopMetal2 and prBoundary), of any datatype
                          but 23, has a shape inside the keep-out
``fill_keepout_spacing``  a fill shape of Activ, GatPoly or Metal1 to Metal4 comes closer
                          to the keep-out than its spacing (Activ 1.5, GatPoly 1.1, metals
                          1.0 um)
``fill_die_spacing``      a fill shape comes closer to the die edge than its spacing
                          (Activ 1.5, GatPoly 1.1, Metal1 to Metal5 1.0, TopMetal1 4.9 um,
                          TM1Fil.d)
``nofill_marks``          a planned mark is missing or differs from its region by any
                          area, or a mark is drawn on another layer
========================  ================================================================

On the GDS files of the fill stage with their Activ fill (run
``fill-gds-checks``, 197 and 200 s), two of these items fail, and both
failures are real::

    check_layers filled_keepout: FAIL 33 layers below Metal5: pSD 14/0 140 shapes 9.92 um2 at (364.25 158.58) (364.32 158.94), ...; NWell 31/0 70 shapes 34.10 um2 at (364.08 160.51) (364.32 162.93), ...
    check_layers fill_die_spacing: FAIL Metal1 8/22 1937 shapes at (0.71 568.31) (1.71 569.31), ...; Metal2 10/22 1158 shapes at (909.93 0.32) (913.93 4.32), ...; ... TopMetal1 126/22 145 shapes at ...

The cells placed against the east edge of the keep-out (x = 364.32 um) reach
into it with their NWell (by 0.24 um) and pSD (by 0.07 um). Their boundary
stays outside, so ``keepout_cells`` passes, but the wells are shapes below
Metal5 in the keep-out. The unfilled layouts of release 1.5 have the same
overhang. The metal fill of the fill stage comes as close as 0.32 um to the
die edge. The wide layout has 1,937 Metal1, 1,158 Metal2, 894 Metal3, 739
Metal4, 730 Metal5 and 145 TopMetal1 fill shapes within their spacing of
it, and the narrow layout has 1,828, 1,192, 972, 824, 703 and 134. The Activ
and GatPoly fill passes both spacing items, and the marks pass.

The fill stage has since deleted the fill within its layer's spacing of the
die edge (commit ``fca48a1``), and in run ``signoff-1.6`` ``fill_die_spacing``
passed on all four layouts, with every other fill item. ``filled_keepout``
still fails on the wells alone, and stands in ``signoff/pending`` (row
``check-layers-keepout``).


Checks seen failing (run fill-gds-faults)
-----------------------------------------

Each faulted GDS is a copy of the filled wide layout of release 1.5
(``bf0756d46f507fe03500466360fbdaa3``) with one change made by a few lines
of KLayout Python. On that file ``fill_shapes``, both spacing items and
``nofill_marks`` pass, and ``filled_keepout`` fails on the wells alone.
Every run was ``check_layers.py --filled`` with the DEF and settings of the
wide layout, took 174 to 211 s and exited with 1.

=========================  ==========================================  =========================================================================
fault                      change                                      line
=========================  ==========================================  =========================================================================
``keepout_activ``          Activ 1/0, 1 x 1 um at (100, 100) um        ``filled_keepout: FAIL 29 layers below Metal5: Activ 1/0 1 shapes 1.00
                                                                       um2 at (100.00 100.00) (101.00 101.00); pSD 14/0 ...``
``keepout_margin_metal2``  Metal2 fill 10/22, 1 x 1 um, 0.5 um east    ``fill_keepout_spacing: FAIL Metal2 10/22 1 shapes at (364.82 100.00)
                           of the keep-out                             (365.82 101.00)``
``edge_topmetal1``         TopMetal1 fill 126/22, 5 x 5 um, 3.0 um     ``fill_die_spacing: FAIL TopMetal1 126/22 1 shapes at (900.00 1129.78)
                           below the top edge                          (905.00 1134.78)``
``topmetal2_fill``         TopMetal2 fill 134/22, 5 x 5 um             ``no_TopMetal2: FAIL 1 shapes at (900.00 500.00) (905.00 505.00)`` and
                                                                       ``fill_shapes: FAIL ... fill on TopMetal2 134/22, which the block does
                                                                       not fill``
``mark_dropped_metal3``    Metal3 mark 30/23 deleted                   ``nofill_marks: FAIL Metal3 has no mark``
``mark_gatpoly``           GatPoly mark 5/23, 100 x 100 um             ``nofill_marks: FAIL unplanned mark on 5/23``
``mark_activ_whole_die``   Activ mark 1/23 over the whole die          ``nofill_marks: FAIL Activ mark differs by 104661.85 um2 at (0.00 0.00)
                                                                       (364.32 287.28)``
=========================  ==========================================  =========================================================================

The unfilled GDS of release 1.5 with ``--filled`` fails as it must::

    check_layers fill_shapes: FAIL no fill shape on any layer
    check_layers nofill_marks: FAIL Activ has no mark; Metal1 has no mark; ... TopMetal1 has no mark

Without ``--filled`` that file runs only the earlier items, which all pass.
The script itself was seen stopping on a DEF without a keep-out blockage,
on one with two different blockages at the die corner, and on a blockage
given as a polygon::

    fill_gds: FAIL the DEF has no placement or Metal1 to Metal4 blockage at the die's south-west corner; give --keepout
    fill_gds: FAIL the DEF has 2 different blockages at the die's south-west corner; give --keepout
    fill_gds: FAIL unparsed blockage: - LAYER Metal1 POLYGON ( 0 0 ) ( 1 1 ) ( 2 0 ) ;


Limits
------

- The narrow figures are from a development build, not from release 1.5.
  The 160 MHz layouts were not filled in these runs.
- The kit's extra filler rules ran on the fill layers alone, which is
  enough for rules between fill shapes. AFil.i and GFil.f need PWell:block
  and TRANS, which the block does not draw.
- The check of the die edge holds every fill layer to its own spacing. The
  kit has no such rule for Metal1 to Metal5, so these spacings are the
  block's own.
- ``filled_keepout`` fails on every current layout until the cells keep
  their wells out of the keep-out.
