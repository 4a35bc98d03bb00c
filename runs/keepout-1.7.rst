Keep-out clearance of release 1.7 (runs keepout-1.7 and keepout-faults)
========================================================================

Releases 1.0 to 1.6 started the rows at the fuse bank keep-out's east edge
(x = 364.32 um), so the cells placed there reached into the keep-out with
NWell and pSD. Release 1.7 moves the rows, the cells and the low metal back
behind a clearance derived from the kit's rules, and places and routes all
four layouts again (floorplan guide, section Keep-out clearance; design
review, KO-1 to KO-4). This record gives the derivation as it was run, the
cells' overhangs, the layers check before and after, and the faults on which
each new check was seen to fail.


Derivation (run keepout-1.7)
----------------------------

``make keepout-clearance-file`` (``scripts/keepout_clearance.py derive``) at
commit ``3d37393`` read the rule values from the kit's DRC settings and
measured the 84 cells of the kit's standard cell GDS against their boundary
layer (189/4). It wrote ``flow/keepout_clearance.json`` and the table in the
floorplan guide, and printed::

    keepout_clearance: rows east 2.500 um (NWell) = 6 sites 2.88 um; north 2.590 um (NWell) = 1 rows 3.78 um; Metal1 to Metal4 strips 0.420 um

Each layer's clearance is the largest rule of those weighed for it (the
floorplan guide lists them all). The overhangs measured past the cell
boundary, beside the cell (cells are placed mirrored, so the larger side
counts) and above or below it:

===========  ==========  ==================  =========  ================
layer        beside, um  cell                end, um    cell
===========  ==========  ==================  =========  ================
NWell        0.300       ``sg13g2_dlhq_1``   0.390      ``sg13g2_a21o_1``
pSD          0.300       ``sg13g2_ebufn_2``  0.180      ``sg13g2_a21o_1``
Activ        0.000       ``sg13g2_a21o_1``   0.150      ``sg13g2_a21o_1``
Metal1       0.005       ``sg13g2_nor3_2``   0.220      ``sg13g2_a21o_1``
Cont         -0.160      ``sg13g2_a21o_1``   0.080      ``sg13g2_a21o_1``
GatPoly      -0.105      ``sg13g2_and2_1``   -0.220     ``sg13g2_nor2b_2``
===========  ==========  ==================  =========  ================

A negative figure stays inside the boundary. The script names the first cell
found at the largest figure: NWell reaches 0.30 um beside ``sg13g2_dlhq_1``
and ``sg13g2_slgcp_1`` alike, 0.29 um beside ``sg13g2_o21ai_1``, 0.27 um
beside ``sg13g2_nor2b_1`` and ``sg13g2_nor2b_2``, and 0.24 um beside the
other 79 cells that draw NWell (counted by a few lines of KLayout Python over
the same GDS). The rows' figure is the largest sum of a layer's overhang and
its clearance: NWell 0.30 + 2.20 um (NBL.d) = 2.50 um beside a cell, six
sites of 0.48 um = 2.88 um; and 0.39 + 2.20 = 2.59 um above or below, one row
of 3.78 um. pSD gives 0.30 + 0.40 = 0.70 um and Activ 0 + 1.00 um, both far
inside. Metal1 to Metal4 keep 0.60 um (M1.f, Mn.f); the strip is that less
the router's minimum spacing from a blockage, 0.60 - 0.18 = 0.42 um on
Metal1 (0.39 um above, so 0.42 um serves all four layers).

``make keepout-clearance`` derives the same again and compares it with the
committed file, the table and the floorplan settings; it runs in CI. It was
seen failing twice (run keepout-1.7, commit ``925f3c8``), each time with
exit status 2 from make:

- the settings at five sites (``FLOORPLAN_KEEPOUT_CLEARANCE = 2.40 3.78``,
  the plan's first count before KO-2)::

      keepout_clearance: settings differ: east rows 2.400 um, derived 2.880 um
      keepout_clearance: FAIL

- the clearance file with NWell at 1.80 um from rule NW.b1::

      keepout_clearance: committed clearance file DIFFERS FROM a new derivation
      keepout_clearance: FAIL


Floorplan
---------

The keep-out step (``flow/keepout.tcl``) leaves the keep-out one placement
blockage and one Metal1 to Metal4 obstruction from (0, 0) to
(364.32, 287.28) um, adds a placement blockage strip from (364.32, 0) to
(367.20, 291.06) um and Metal1 to Metal4 strips 0.42 um wide along the east
and north edges, and starts every row below y = 291.06 um at x = 367.20 um.
The placed DEF of the wide 140 MHz layout holds::

    - LAYER Metal1 RECT ( 0 0 ) ( 364320 287280 ) ;
    - LAYER Metal1 RECT ( 0 287280 ) ( 364320 287700 ) ;
    - LAYER Metal1 RECT ( 364320 0 ) ( 364740 287700 ) ;
    - PLACEMENT RECT ( 0 0 ) ( 364320 287280 ) ;
    - PLACEMENT RECT ( 364320 0 ) ( 367200 291060 ) ;
    ROW_70 367200 287280 N 2986

(and the same obstructions on Metal2 to Metal4). The floorplan check passes
its keep-out items on all four placed outlines, the narrow ones with their
rows starting at the same x as the wide ones::

    check keepout_size: PASS blockage [(0.0, 0.0, 364.32, 287.28)] in the south-west corner against 364.32 x 287.28 um
    check keepout_cells: PASS 0 cells inside the keep-out or its clearance []
    check keepout_rows: PASS 0 rows inside the keep-out or its clearance; the rows beside it start at x 367.2 um (2.88 um east and 3.78 um north of the keep-out)
    check keepout_clearance_strip: PASS 1 placement blockage strips (364.32 0.00) (367.20 291.06) um
    check keepout_routing_clearance: PASS Metal1 to Metal4 blocked 0.42 um beside the keep-out's east and north edges

On release 1.6's placed wide layout the same check fails four items::

    check keepout_cells: FAIL 13 cells inside the keep-out or its clearance ['_43557_', '_43558_', '_43583_']
    check keepout_rows: FAIL 71 rows inside the keep-out or its clearance; the rows beside it start at x 20.16 um (...)
    check keepout_clearance_strip: FAIL 0 placement blockage strips (364.32 0.00) (367.20 291.06) um
    check keepout_routing_clearance: FAIL Metal1 to Metal4 blocked 0.42 um beside the keep-out's east and north edges, missing [...]

The narrow floorplan draws the strip from the settings and leaves the wide
layout's strip out, so it is not drawn twice; it stops on any other
blockage on the keep-out's east edge.


Layers check before and after
-----------------------------

The layers check (``scripts/check_layers.py``) now holds every layer below
Metal5 in the GDS, wells, implants and buried layers included, out of the
keep-out grown by that layer's clearance from the clearance file; a layer
that the file does not name keeps the largest clearance, 3.20 um. It also
holds every cell's boundary out of the keep-out grown by the rows'
clearance. It replaces release 1.6's ``filled_keepout`` item, which looked
inside the keep-out only.

Before, on release 1.6's filled ``tical`` (``994a86bd...``), it fails both
items and exits 1::

    check_layers keepout_cells: FAIL 87 cell instances overlap the keep-out grown by the rows' clearance (2.88 um east, 3.78 um north): sg13g2_o21ai_1 at (365.28 158.76); ...
    check_layers keepout_clearance: FAIL 33 layers below Metal5: Activ 1/0 234 shapes within 1.00 um ...; Cont 6/0 154 shapes within 0.20 um ...;
        GatPoly 5/0 62 shapes within 0.34 um ...; Metal1 8/0 233 shapes within 0.60 um ...; Metal2 10/0 19 shapes within 0.60 um ...;
        Metal3 30/0 12 shapes within 0.60 um ...; NWell 31/0 87 shapes within 2.20 um ...; pSD 14/0 140 shapes within 0.40 um ...

Release 1.6's routed Metal2 and Metal3 came to 0.27 um of the keep-out at
wire ends; the router keeps only its minimum spacing from a blockage at a
line end, which is why release 1.7 adds the Metal1 to Metal4 strips.

After: on the four filled layouts of run ``signoff-1.7`` both
items pass. The nearest shape of each layer outside the keep-out, against
that layer's clearance, in um:

========  =========  ================  =============  ====================  =========
layer     ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``  clearance
========  =========  ================  =============  ====================  =========
NWell     2.64       2.61              2.64           2.61                  2.20
Activ     1.50       1.50              1.50           1.50                  1.00
Metal1    2.12       2.12              2.12           2.12                  0.60
Metal2    1.77       1.72              1.75           1.77                  0.60
Metal3    1.77       1.77              1.77           1.77                  0.60
Metal4    1.92       1.92              1.92           1.92                  0.60
========  =========  ================  =============  ====================  =========

(the check prints the six layers with the least to spare; every other layer
below Metal5 is further from its clearance). On ``tical``::

    check_layers keepout_cells: PASS 0 cell instances overlap the keep-out grown by the rows' clearance (2.88 um east, 3.78 um north)
    check_layers keepout_clearance: PASS 34 layers below Metal5, none within its clearance of the keep-out; nearest shape/clearance in um: NWell 2.64/2.20, Activ 1.50/1.00, Metal2 1.77/0.60, Metal3 1.77/0.60, Metal4 1.92/0.60, Metal1 2.12/0.60

NWell stands 2.64 um from the keep-out where a cell with 0.24 um of overhang
stands at the row start, and 2.61 um in the narrow layouts, where a cell with
0.27 um does; the 2.50 um of the derivation is reached only by the clock
gate or the latch at the row start. Activ is nearest at 1.50 um, the Activ fill's
spacing from the keep-out, and the nearest Metal1 to Metal4 shapes stand
1.72 um or more away, beyond the 0.42 um strips; which shapes they are was
not looked up.


Faults (run keepout-faults)
---------------------------

Each faulted GDS is a copy of the filled wide 140 MHz layout of this release
(``e716c232...``) with one rectangle added by a few lines of KLayout Python.
Every run was ``check_layers.py --filled`` with the wide layout's DEF and
settings at commit ``cf0957b``; each took about 25 s.

=====================  ==========================================  ===========================================================================
fault                  shape added                                 line, exit status
=====================  ==========================================  ===========================================================================
``nwell_east_1.18``    NWell 31/0, 1 x 1 um, 1.18 um east of the   ``keepout_clearance: FAIL 34 layers below Metal5: NWell 31/0 1 shapes
                       keep-out                                    within 2.20 um at (365.50 100.00) (366.50 101.00)``, exit 1
``metal2_east_0.38``   Metal2 10/0, 0.2 x 5 um, 0.38 um east       ``... Metal2 10/0 1 shapes within 0.60 um at (364.70 100.00)
                                                                   (364.90 105.00)``, exit 1
``psd_north_0.22``     pSD 14/0, 1 x 1 um, 0.22 um north           ``... pSD 14/0 1 shapes within 0.40 um at (100.00 287.50)
                                                                   (101.00 287.68)``, exit 1
``nbulay_east_3.00``   nBuLay 32/0, 1 x 1 um, 3.00 um east         ``... nBuLay 32/0 1 shapes within 3.20 um ...``, exit 1
``layer40_east_3.00``  layer 40/0, which the file does not name,   ``... 1 not in the clearance file kept 3.20 um (layer 40): layer 40 40/0
                       1 x 1 um, 3.00 um east                      1 shapes within 3.20 um ...``, exit 1
``nwell_east_2.30``    NWell 31/0, 2.30 um east (outside its       ``keepout_clearance: PASS ... nearest shape/clearance in um: NWell
                       clearance), the control                     2.30/2.20, ...``, exit 0
=====================  ==========================================  ===========================================================================

The shapes lie outside the keep-out and inside their clearance, except the
control, so the check fails on a shape within the clearance and not only on
one within the keep-out.


Picture
-------

.. image:: ../doc/keepout_clearance_corner.png
   :width: 100%

``make -f flow/flow.mk keepout-picture`` draws 36 x 24 um around the
keep-out's north-east corner of the wide 140 MHz layout (NWell, pSD, Activ,
GatPoly, Metal1 to Metal3 and their fill), with the keep-out and the
placement strip outlined in black. Read: the keep-out (lower left) and the
strip beside it (from x = 364.32 to 367.20 um, up to y = 291.06 um) hold no
shape; the rows start at the strip's east edge, the first cell's NWell about
0.3 um west of it; above the keep-out the capture SRAM's halo holds only
fill, and the nearest fill squares stand 1.0 um and more from the keep-out's
top edge; the rails of the rows above y = 291.06 um run over the keep-out's
width about 3.6 um above its edge, from x = 20.16 um.
