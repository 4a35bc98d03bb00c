Mask check of the metal-only change
===================================

Release 1.3 rewires spare cells of both final layouts in the metal and via
layers only. The cells, the filler cells among them, keep their places, so
every mask below Metal1 of release 1.2 can be used again. The own check
``check-masks`` (``scripts/check_masks.py``) holds the GDS of release 1.3 to
that of release 1.2, layer by layer, and fails when any base layer differs.
``make own-checks`` runs it on both outlines.

====================  ======================================================  ================================================
make variable         default                                                 layout
====================  ======================================================  ================================================
``MASK_START_GDS``    ``$(CHECK_FLOW)/$(CHECK_VARIANT)_spare/6_final.gds``    release 1.2 (``base_spare``, ``narrow_spare``)
``MASK_GDS``          ``$(CHECK_FLOW)/$(CHECK_VARIANT)_metal/6_final.gds``    release 1.3 (``base_metal``, ``narrow_metal``)
====================  ======================================================  ================================================

Both files must hold the top cell ``tical``, which is the top cell of both
outlines. You can check one outline with
``make -f scripts/checks.mk check-masks OUTLINE=tical_narrow``, and set
``MASK_GDS`` on the command line to compare another file with the release.


Metal and base layers
---------------------

Every layer and datatype found in either file is compared. A layer counts as
metal when its GDS layer number is that of a metal or via of IHP SG13G2. All
other layers are base layers.

=====  ==========================================================  ===========================
class  GDS layers                                                  in release 1.3
=====  ==========================================================  ===========================
metal  Metal1 to Metal5 (8, 10, 30, 50, 67), TopMetal1 and 2           may change
       (126, 134), Via1 to Via4 (19, 29, 49, 66), TopVia1 and 2
       (125, 133), with every datatype
base   every other layer and datatype: Activ, GatPoly, Cont, pSD,  must be equal
       NWell, the marker layers DigiBnd, SRAM, TEXT and
       Recog.diode, the cell boundary prBoundary (189/4) and any
       layer that the kit does not name
=====  ==========================================================  ===========================

The pin (2), text (25) and res (29) datatypes of a metal go with that metal,
because they are drawn with the wires and cell pins they mark, and a rewired
net can move its label. They are listed with the changed layers when
they differ but never fail the check. The boundary and marker layers count as
base layers, because they follow the cells' places and the outline, which a
metal-only change keeps. The layer names in the output are read from the
kit's layer properties (``sg13g2.lyp``) at run time. The class does not
depend on them.


How the layers are compared
---------------------------

Each cell below the top is signed by its own shapes and its placements of
other cells, so two cells are taken as equal only if their content is equal,
whatever their names. The placements of the top cell (cell signature and
transformation) and the shapes of the top cell are then matched between the
two files. Matched items give the same geometry in both, and they cancel. The
rest is flattened on each layer and XORed. Where that residue is not empty,
the full layer of each file is read inside the bounding boxes of the residue
and XORed again, which gives the exact difference of the flattened layer.
Texts are compared by string and position.

A layer whose shapes differ but whose merged geometry is equal gives the
same mask. It is reported as ``same geometry`` and counts as unchanged. This
happens, for example, with NWell when a cell moves along its row.

The output gives, for every layer, the flat shape counts of both files, the
shapes that did not match (``out`` of the start file, ``in`` of the change),
the polygons and the area of the XOR, the unmatched texts and the result.
It then lists the changed layers, which are the masks of the change, and the
unchanged layers. Placements of cells that carry base layers are listed with
their origins when they differ.

=====  ==========================================================
exit   meaning
=====  ==========================================================
0      no base layer changed
1      at least one base layer changed
2      the check could not run: missing or unreadable GDS, no top
       cell of that name, different database units
=====  ==========================================================


Inputs of the runs
------------------

The runs used copies of the GDS files of release 1.2 and release 1.1 from
the release build, and a development build of ``base_metal`` (the spare
group ``spare_g31`` wired to the ring node's reset). The release 1.3 layouts
did not exist yet, and ``narrow_metal`` had not been built.

============================================  ======================================
layout                                        MD5 of ``6_final.gds``
============================================  ======================================
release 1.2, ``tical`` (``base_spare``)       ``c0d26a484e028097e858d513d07be905``
release 1.2, ``tical_narrow``                 ``c0551ffa5ca0b4896724dd0e29b9bb8b``
release 1.1, ``tical`` (``base_patch``)       ``75c22594d30cc77cd1ff733a5e90d972``
release 1.1, ``tical_narrow``                 ``150ef2fafe83ff1130855e9dd60532cf``
development ``base_metal``                    ``fbadd4f89d0e28571765ab2baaec07a1``
============================================  ======================================

The faulted files were written from the wide layout of release 1.2 with
``scripts/mask_fault.py``, which picks the placement of a cell nearest the
die centre, moves it to the right (one site, 0.48 um, by default) or deletes
it, and writes the GDS again::

    python3 scripts/mask_fault.py --gds .../base_spare/6_final.gds --out moved_cell.gds --shift sg13g2_inv_1
    mask_fault: sg13g2_inv_1 at (900.96 559.44) um, m90 900960,559440
    mask_fault: shifted by 0.48 um, now m90 901440,559440

    python3 scripts/mask_fault.py --gds .../base_spare/6_final.gds --out removed_filler.gds --remove sg13g2_fill_1
    mask_fault: sg13g2_fill_1 at (914.40 567.00) um, m0 914400,567000

    python3 scripts/mask_fault.py --gds .../base_spare/6_final.gds --out removed_via.gds --remove VIA_Via1_YY
    mask_fault: VIA_Via1_YY at (905.28 565.32) um, r0 905280,565320

Their MD5 sums are ``873293a96bd515a3b80b5ebaf9971f5e`` (moved cell),
``888cc504641ba56a96e0195a0b0298fe`` (removed filler) and
``03b19887362fca74652727b6b3584ba7`` (removed via). Every run below but
mask-check-wrong-top is ``make -f scripts/checks.mk check-masks`` with
``MASK_GDS`` and, where needed, ``MASK_START_GDS`` and ``OUTLINE`` set on
the command line.


Release 1.2 with itself (run mask-check-identical)
--------------------------------------------------

Both outlines pass, with no changed layer. Every placement matched, so no
layer was flattened::

    check_masks: [  14.8 s] placements: 511789 equal, 0 only in start, 0 only in change
    check_masks: changed layers (0): none
    check_masks: unchanged layers (33): Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.drawing 8/0, ...
    check_masks: PASS 33 layers compared, 0 metal layers changed, no base layer changed

The narrow layout holds one more layer, Recog.diode (99/31), and passes with
34 layers.


One cell moved (run mask-check-moved-cell)
------------------------------------------

The inverter moved by one site overlaps its neighbour. The check fails on
four base layers. NWell and prBoundary keep their merged geometry along the
row::

    check_masks: [  15.3 s] cells with base layers only in start: 1: sg13g2_inv_1 at (900.96 559.44) um
    check_masks: [  15.3 s] cells with base layers only in change: 1: sg13g2_inv_1 at (901.44 559.44) um
    check_masks: layer                   GDS      kind    start shapes  change shapes  out      in       XOR polygons  XOR area um2  texts  result
    check_masks: Activ.drawing             1/0    base         4185492        4185492        4        4             4         1.786      0  CHANGED
    check_masks: GatPoly.drawing           5/0    base         3314641        3314641        1        1             2         0.995      0  CHANGED
    check_masks: Cont.drawing              6/0    base         8615907        8615907       23       23            22         0.355      0  CHANGED
    check_masks: Metal1.drawing            8/0    metal        7111987        7111987        4        4             5         1.704      0  CHANGED
    check_masks: pSD.drawing              14/0    base          876681         876681        2        2             1         0.626      0  CHANGED
    check_masks: NWell.drawing            31/0    base          674042         674042        1        1             0         0.000      0  same geometry
    check_masks: FAIL base layers changed (4): Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0


One filler removed (run mask-check-removed-filler)
--------------------------------------------------

Without the one-site filler the check fails on three base layers. Its
contacts and Metal1 lie under the neighbours' and the rails' shapes, so Cont
and Metal1 keep their geometry::

    check_masks: [  14.7 s] cells with base layers only in start: 1: sg13g2_fill_1 at (914.40 567.00) um
    check_masks: Activ.drawing             1/0    base         4185492        4185489        3        0             1         0.141      0  CHANGED
    check_masks: GatPoly.drawing           5/0    base         3314641        3314640        1        0             1         0.243      0  CHANGED
    check_masks: Cont.drawing              6/0    base         8615907        8615903        4        0             0         0.000      0  same geometry
    check_masks: pSD.drawing              14/0    base          876681         876679        2        0             1         0.626      0  CHANGED
    check_masks: FAIL base layers changed (3): Activ.drawing 1/0, GatPoly.drawing 5/0, pSD.drawing 14/0

With one via cell removed instead (run mask-check-removed-via), the check
passes and lists Metal2 and Via1 as changed::

    check_masks: Metal2.drawing           10/0    metal        3567256        3567255        1        0             1         0.009      0  CHANGED
    check_masks: Via1.drawing             19/0    metal        2880352        2880351        1        0             1         0.036      0  CHANGED
    check_masks: PASS 33 layers compared, 2 metal layers changed, no base layer changed


Release 1.1 against release 1.2 (run mask-check-1.1-1.2)
--------------------------------------------------------

Release 1.2 placed the spare cells where release 1.1 had filler cells. The
check fails on both outlines on the same five base layers. The wide outline
gives::

    check_masks: [  14.9 s] placements: 503444 equal, 2419 only in start, 8345 only in change
    check_masks: [  14.9 s] cells with base layers only in start: 2302: sg13g2_fill_8 at (464.16 22.68) um; ... and 2297 more
    check_masks: [  14.9 s] cells with base layers only in change: 2364: sg13g2_buf_4 at (464.16 22.68) um; ... and 2359 more
    check_masks: changed layers (16): Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, Metal1.drawing 8/0, Metal1.pin 8/2, Metal1.text 8/25, Metal2.drawing 10/0, pSD.drawing 14/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, NWell.drawing 31/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0
    check_masks: FAIL base layers changed (5): Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0, pSD.drawing 14/0, NWell.drawing 31/0

============  ==========  ===========  ==========  ===========  ==========  ===========
layer         ``tical``                            ``tical_narrow``
------------  -----------------------------------  ------------------------------------
\             release     release 1.2  XOR um2     release      release     XOR um2
              1.1 shapes  shapes                   1.1 shapes   1.2 shapes
============  ==========  ===========  ==========  ===========  ==========  ===========
Activ 1/0     4183556     4185492      7375.535    4149301      4150969     7007.401
GatPoly 5/0   3310449     3314641      6604.906    3298728      3302780     6051.708
Cont 6/0      8577329     8615907      725.965     8418834      8456721     715.904
pSD 14/0      876417      876681       113.682     853751       853851      112.040
NWell 31/0    673980      674042       112.973     662629       662610      111.359
Metal1 8/0    7102413     7111987      4913.088    7077922      7087199     4842.901
Metal2 10/0   3557039     3567256      2047.195    3557122      3567694     2170.960
Metal3 30/0   1539826     1545414      1994.763    1540980      1546901     2300.706
Metal4 50/0   206479      206880       223.218     209142       209736      387.825
Metal5 67/0   47898       47901        6.010       48506        48518       4.936
============  ==========  ===========  ==========  ===========  ==========  ===========

The other base layers, DigiBnd, SRAM, TEXT, Recog.diode and prBoundary, are
unchanged. prBoundary has other shapes but the same merged geometry, since
the spare cells fill the filler cells' sites exactly. TopMetal1 and TopVia1
are unchanged as well.

A deep-mode XOR in KLayout of the two wide files (``Region`` over
``begin_shapes_rec`` of each layer in one ``DeepShapeStore``, 8 threads) gave
the same XOR areas on the eight polygon layers that it was run on (Activ,
GatPoly, Cont, NWell, prBoundary and Metal1 to Metal3). It took 2 min 19 s
for those layers and Metal1.text, against 22 s on two equal files. Its
polygon counts differ from those of the check (8205 against 4187 on Activ,
equal on Cont), so only the XOR area can be compared between the two
methods.


Development build of the change (run mask-check-metal-dev)
----------------------------------------------------------

The development build of ``base_metal`` passes. Its mask list holds eight
layers, Metal2 to Metal5 and Via1 to Via4::

    check_masks: [  15.6 s] placements: 511769 equal, 20 only in start, 21 only in change
    check_masks: Metal2.drawing           10/0    metal        3567256        3567276       24       44            24        69.937      0  CHANGED
    check_masks: Metal3.drawing           30/0    metal        1545414        1545419       33       38            19        49.227      0  CHANGED
    check_masks: Metal4.drawing           50/0    metal         206880         206858       22        0             4        56.842      0  CHANGED
    check_masks: changed layers (8): Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0
    check_masks: PASS 33 layers compared, 8 metal layers changed, no base layer changed

Metal1 has one more shape but the same geometry. This is a development
layout, not release 1.3. For ``tical_narrow`` the check stops on the missing
``narrow_metal`` layout with exit 2 (run mask-check-missing)::

    check_masks: FAIL missing GDS .../build/flow/results/ihp-sg13g2/tical/narrow_metal/6_final.gds


Other faults
------------

These runs were made on files written by a few lines of KLayout Python from
the wide layout of release 1.2. Every one fails with its own line.

=======================  ============================================  ====  ==========================================================
run                      fault                                         exit  line
=======================  ============================================  ====  ==========================================================
mask-check-redrawn-cell  a 0.1 um Activ square added inside the cell   2     ``FAIL base layers changed (1): Activ.drawing 1/0``
                         ``sg13g2_fill_1``, under its own name                (11886 placements, 118.860 um2)
mask-check-top-text      a text ``extra`` added to TEXT 63/0 in the    2     ``FAIL base layers changed (1): TEXT.drawing 63/0``
                         top cell
mask-check-unreadable    the first 20 MB of the GDS                    2     ``FAIL cannot read change GDS ...: Unexpected end-of-file``
mask-check-unreadable    a text file                                   2     ``FAIL cannot read change GDS ...: Stream has unknown format``
mask-check-wrong-top     ``--top tical_narrow`` on the wide GDS, by    2     ``FAIL start GDS ... has no cell tical_narrow (top cells ['tical'])``
                         the script alone
=======================  ============================================  ====  ==========================================================

The exit of ``make`` is 2 for every failing recipe. The script itself exits
with 1 on changed base layers and 2 when it cannot run.


Run times
---------

Each run took 17 to 31 s and 1.36 GB at most, on one core. Reading and
signing one file takes about 7 s.

=============================  ============  ======  ==============
run                            outline       result  time
=============================  ============  ======  ==============
mask-check-identical           ``tical``     pass    19.6 s
mask-check-identical           narrow        pass    18.8 s
mask-check-moved-cell          ``tical``     fail    18.4 s
mask-check-removed-filler      ``tical``     fail    19.5 s
mask-check-removed-via         ``tical``     pass    19.9 s
mask-check-1.1-1.2             ``tical``     fail    30.5 s
mask-check-1.1-1.2             narrow        fail    25.2 s
mask-check-metal-dev           ``tical``     pass    17.7 s
mask-check-missing             narrow        fail    0.2 s
mask-check-redrawn-cell        ``tical``     fail    22.7 s
=============================  ============  ======  ==============


Limits
------

- The check has not run on the release 1.3 layouts, which did not exist, and
  ``narrow_metal`` has not been checked at all.
- A change that keeps the merged geometry of every base layer passes, for
  example two abutted ``sg13g2_fill_1`` replaced by one ``sg13g2_fill_2`` of
  the same shapes. The masks are then equal, and the changed placements
  are still listed.
- Pins and labels on the metal layers may change without failing. The pins
  of release 1.3 are not compared with those of release 1.2 by this check,
  and ``compare-pins`` only compares the two outlines.
- The metal layer numbers are those of IHP SG13G2 and stand in the script.
  A GDS of another kit would be classified wrongly.
- Text size and font are not compared, and neither are GDS properties such
  as the net names on wires.
- Only the named top cell is compared. Other top cells in a file are
  reported and left out.
