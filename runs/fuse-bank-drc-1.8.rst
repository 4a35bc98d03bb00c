Fuse bank against the block (runs fuse-bank-drc and fuse-bank-faults)
======================================================================

The chip draws the fuse bank inside the keep-out, from (0, 0) to
(364.32, 287.28) um, and may take it up to the keep-out's east and north edges
on every layer below Metal5 (integration notes, section Keep-out). Until now
that promise rested on the clearance derivation and the layers check, and no
DRC had seen the block next to a fuse bank. This record adds a fuse bank
stand-in, runs the kit's DRC on it alone and merged with each filled layout of
release 1.7, and shows the check failing on release 1.6 and on a stand-in
grown past the keep-out edge. All runs are at commit ``e04bd94``.


Stand-in
--------

The stand-in is a table of rectangles, ``tests/cases/fuse_bank_standin.csv``,
with coordinates in um from the keep-out's south-west corner, which is the die
origin in both outlines. ``scripts/fuse_bank_drc.py`` draws it at run time on
the kit's drawing layers (layer numbers from the kit's ``sg13g2.lyp``), so no
GDS of it is committed. It has 176 rows, which expand to 14,076 rectangles on
15 layers, and nets of its own that touch no block shape. Seven structures
line the two edges:

==============  ===========  ================================================================
structure       edge         shapes at the edge
==============  ===========  ================================================================
``tie_east``    east         substrate tie (Activ to 364.29 um, pSD and PWell to the edge) and
                             a 12 um ground bus on Metal1 to Metal4, with an NFET and its tie
``fuse_east``   east         ten GatPoly fuses whose heads and Metal1 to Metal4 pads reach
                             the edge
``well_east``   east         NWell to the edge with its N+ tie (Activ to 364.04 um) and a PFET
``iso_corner``  east, north  nBuLay and a 4 um NWell ring to both edges around an isolated
                             PWell with an NFET, N+ tie on the ring, Metal1 to Metal4 straps
``well_north``  north        NWell to the edge with its N+ tie and a PFET
``fuse_north``  north        ten GatPoly fuses whose heads and Metal1 to Metal4 pads reach
                             the edge
``tie_north``   north        substrate tie and an 11.28 um ground bus on Metal1 to Metal4
==============  ===========  ================================================================

Each edge is reached within 0.05 um by nBuLay, NWell, PWell, Activ, pSD, nSD,
GatPoly and Metal1 to Metal4. Activ stops short of the edge only by the
enclosure that its own pSD or NWell needs (0.03 um and 0.28 um). Cont and
Via1 to Via3 stay on the heads and ties.


How the check runs
------------------

You run the stand-in alone, or a filled layout with the stand-in merged in,
from the repository root::

    make -f scripts/fuse_bank.mk fuse-bank-standin
    make -f scripts/fuse_bank.mk fuse-bank-drc GDS=<6_final_fill.gds> LEVEL=<level>

Outputs go to ``build/fuse_bank/standin/`` and ``build/fuse_bank/<level>/``.
The keep-out size is read from ``FLOORPLAN_KEEPOUT_SIZE`` in the flow
settings. ``FUSE_BANK_ARGS`` passes options to the script, such as
``--grow-nbulay 0.5``. The target stops with exit status 2 if the GDS, the
level or the table is missing.

The deck is the kit's full KLayout DRC, run through the kit's ``run_drc.py``
with ``--mp=4 --density_thr=1 --no_density --run_mode=flat``. That is every
rule table of the kit (FEOL, BEOL, forbidden layers, off-grid, angle and pin)
and the extra rules, 38 parts in four processes. The density rules are left
out because they average over windows of the whole chip and mean nothing on a
clip. Antenna rules are not in the kit's default run and are not run here.
Flat mode puts every marker in top-level coordinates, where deep mode reports
markers inside a cell in that cell's own coordinates. The script fails if a
part leaves no finished log, if the runner reports an exception, or if a
marker has no shape.

The block is clipped to (0, 0) to (414.32, 337.28) um, that is 50 um beyond
each keep-out edge, and the stand-in is added as a cell of its own. The die's
south and west edges bound the clip there, so only its east and north edges
cut shapes. A cut cell leaves slivers (Act.a, M2.a), unenclosed contacts and
vias, and wells whose tie is gone (LU.a). The rule that reaches farthest is
latch-up (LU.a, LU.b), 20 um, so every marker lying wholly within 20 um of the
clip's east or north edge is set aside as a clip artifact, and every other
marker counts, whatever its rule. The counted region is therefore the
keep-out and 30 um beyond each edge, far more than NBL.c's 3.20 um, the
largest spacing between two shapes. The artifacts are printed per rule, with the
depth that they reach, which was 4.305 um in every run.


Results (run fuse-bank-drc)
---------------------------

The stand-in alone has no marker (25 s). Each layout of release 1.7 is clean
in the counted region:

====================  ============  ==========  =======  =========  =====
level                 GDS sha256    stand-in    counted  artifacts  time
                                    alone
====================  ============  ==========  =======  =========  =====
``tical``             a57be17cb0be  0           0        1,765      142 s
``tical_narrow``      2b3de20b1eed  0           0        1,919      141 s
``tical_160``         1000337a46f1  0           0        1,731      140 s
``tical_narrow_160``  e234cf9b32f4  0           0        1,916      148 s
====================  ============  ==========  =======  =========  =====

The times are wall clock of the make call on four threads, of which the
kit's DRC of the clip took 112 to 121 s and that of the stand-in 25 to 27 s.
On ``tical`` the script printed::

    fuse_bank_drc: keep-out and 30 um beyond its edges: 0 markers
    fuse_bank_drc: clip artifacts, not counted: 1765 markers
    fuse_bank_drc: clip artifacts reach 4.305 um in from the clip edge
    fuse_bank_drc: PASS .../final17/grade_140/.../base_fill/6_final_fill.gds: 0 markers counted, 0 on the stand-in alone, 141 s

The artifacts with the most markers on ``tical`` were LU.a (260), M2.a (175),
NW.c (146), M2.d (140) and NW.e (114).


Failing runs (run fuse-bank-faults)
-----------------------------------

Release 1.6's filled ``tical`` (sha256 ``14236c53ce8e``), whose cells reached
0.24 um into the keep-out with NWell, fails with 282 markers (161 s)::

    fuse_bank_drc: FAIL .../final16/grade_140/.../base_fill/6_final_fill.gds: 282 markers counted, 0 on the stand-in alone, 161 s

=======  =======  ==========================================================================
rule     markers  kit's rule, and where it fired
=======  =======  ==========================================================================
NW.d     117      NWell space to N+ Activ 0.31 um, the stand-in's NWell at the edge
                  against the block's N+ Activ up to 0.31 um east of it
NW.f     79       NWell space to a substrate tie 0.24 um, the block's NWell from
                  x = 364.08 um against the stand-in's tie (first at (364.08, 31.99) um)
pSD.c    24       pSD enclosure of P+ Activ in NWell 0.18 um, where the block's NWell
                  covers the stand-in's tie
NBL.e    22       nBuLay space to unrelated N+ Activ 1.00 um, the stand-in's nBuLay
                  against the block's N+ Activ
NW.c     17       NWell enclosure of P+ Activ 0.31 um, where the two meet at the edge
Act.b    16       Activ space 0.21 um, the stand-in's tie at 364.29 um against the
                  block's Activ at 364.32 um
Gat.d    4        GatPoly space to Activ 0.07 um, the stand-in's fuse heads against the
                  block's Activ
NBL.b    1        nBuLay notch 1.50 um, the block's NWell joined to the stand-in's ring
M1.a     1        Metal1 width 0.16 um, the block's Metal1 joined to a fuse pad
M1.b     1        Metal1 space 0.18 um, the block's Metal1 beside a fuse pad
=======  =======  ==========================================================================

Every marker lies on the east edge. Release 1.6 has no NWell or Activ west of
x = 364.32 um below y = 300 um, so none of its cells comes near the north
edge.

The stand-in with its nBuLay grown 0.5 um past both edges
(``FUSE_BANK_ARGS="--grow-nbulay 0.5"`` on release 1.7's ``tical``) fails
with 24 markers (140 s), all on the east edge beside ``iso_corner``::

    fuse_bank_drc:   NBL.c                    12
    fuse_bank_drc:   NBL.d                    12
    fuse_bank_drc:   NBL.c at (364.820 199.579) (366.960 201.987)

The block's nearest NWell there is at x = 366.96 um, 2.64 um from the edge,
which leaves 0.44 um over NBL.d (2.20 um to the NWell) and over NBL.c
(3.20 um to the nBuLay that the kit's deck derives under the block's NWell,
1.00 um inside it). With 0.4 um of growth the same run passes (143 s). At
the north edge release 1.7, like release 1.6, has no NWell or Activ west of
x = 364.32 um below y = 300 um, so a grown nBuLay finds nothing there.

The stand-in check was seen failing on a copy of the table with the contacts
of the east fuse heads at a 0.30 um pitch, 0.14 um apart (exit status 2 from
make, 27 s)::

    fuse_bank_drc: stand-in alone: 30 markers
    fuse_bank_drc:   Cnt.b                    30
    fuse_bank_drc: FAIL stand-in alone, 26 s

A table line with a field that is not a number stops the run before any DRC
(``FAIL ...: line 2 not understood``), and ``fuse-bank-drc`` without
``GDS``, without ``LEVEL`` or with a GDS that does not exist stops with exit
status 2.


Not checked
-----------

- The stand-in draws no ThickGateOx or PWell:block, so TGO.e, NW.d1, NW.f1,
  PWB.b, PWB.c and PWB.e1 are not exercised against the block, although the
  integration notes allow thick-oxide devices in the fuse bank. The block
  draws none of these layers, and its clearances for them come from the
  derivation only.
- Density and antenna rules, for the reasons above. The chip's own full DRC
  covers density across the keep-out.
- Layers from Via4 up. The block draws Metal5 and above over the keep-out,
  so the stand-in ends at Metal4 and has no Via4.
- Connectivity between the fuse bank and the block. The stand-in's nets touch
  no block shape in release 1.7, and no LVS of the pair was run.
- The layouts of release 1.8, which are checked with the same target when
  they are built.
