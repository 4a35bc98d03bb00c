Floorplan and power plan
========================

The block is a 1.6:1 rectangle, wider than tall, sized so that the
scan-inserted standard cells fill half of the free area. The eight SRAMs sit
on the west and east sides of a central band of logic, with their pin faces
turned to the channels that carry their traffic. A keep-out in the south-west
corner is left to the ADC trim fuse bank. The floorplan scripts find every
object by query and derive every position from the core outline. The narrow
outline, made for the east neighbour, is an ECO of the wide layout that keeps
everything but the east edge and what is tied to it.

You build the floorplan with ``make floorplan`` and the placed design with
``make place`` (``GRADE=160`` for the 160 MHz grade). ``make check-floorplan``
holds the placed design to the figures below.

.. figure:: layout_tical.png
   :width: 100%

   The routed wide outline, with the supply straps hidden and the cells
   coloured by unit (``make layout-image`` on the final layout of run
   ``signoff-1.5``).

.. figure:: layout_tical_narrow.png
   :width: 94%

   The routed narrow outline at the same scale. The keep-out, the capture
   SRAMs and the north, west and south pins stay where they are, and the
   other SRAMs moved west with the east edge.

.. figure:: layout_tical_160.png
   :width: 100%

   The routed wide outline of the 160 MHz grade (``make layout-image
   GRADE=160``, run ``signoff-1.5``). Die, SRAMs, keep-out, grid
   and pins are those of the 140 MHz layout, and the units keep their
   regions. The narrow grade's picture is ``layout_tical_narrow_160.png``.


Outline
-------

The outline was sized from the synthesized netlist of the RTL freeze and is
fixed since. Up to the freeze the floorplan step solved for the die width
that makes the free area twice the cell area at an aspect ratio of 1.6, with
every flip-flop counted as its scan twin because the flip-flops are swapped
right after the floorplan, and rounded the core up to whole rows (3.78 um)
and sites (0.48 um). The free area is the core less the SRAMs and less the
part of the keep-out that lies inside the core. Chip integration and the east
neighbour plan on the result, so the die, the core margins and the keep-out
are now settings of the flow (``FLOORPLAN_DIE_SIZE``,
``FLOORPLAN_CORE_MARGIN``, ``FLOORPLAN_KEEPOUT_SIZE`` in ``flow/config.mk``).
The floorplan step only checks the synthesized area against them. With a
target set in ``FLOORPLAN_UTILIZATION`` it stops (``FLW-0906``) unless
utilization is within one point of it, and without one it prints the
utilization and goes on. Both grades of release 1.5 leave the target empty,
because their netlists come from new RTL and are not sized to the 50% of the
freeze (specification, section Building a grade). The cells of the 140 MHz
netlist fill 49.7% of the free area in the wide outline and 54.6% in the
narrow one, and those of the 160 MHz netlist 49.9% and 54.9% (own checks of
run ``signoff-1.5``).

The core margin is 20.16 um at the sides and 22.68 um at the top and bottom.
Both are whole sites and rows, so that the rows start at the core edge and the
cell pins fall on the routing tracks, and both leave room for the core ring.

=============================================  ======================
figure                                         value
=============================================  ======================
standard cells with scan (6,046 flip-flops)    724,307 um2
SRAMs                                          397,909 um2
die                                            1,820.64 x 1,137.78 um
core                                           1,780.32 x 1,092.42 um
keep-out                                       364.32 x 287.28 um
free area                                      1,455,883 um2
utilization                                    49.8%
cells after placement and repair               758,996 um2, 52.1%
placement density outside keep-out and halos   57.8%
=============================================  ======================

The figures are those of run signoff-final, the synthesis of the frozen RTL
at ``TONES`` = 16, for which the outline was sized (run outline-frozen). The
floorplan step prints the figures of the current netlist at every run
(``Outline:`` lines in the floorplan log) and writes them to ``outline.tcl``
in the flow's objects folder, which the later steps and the check read.


Keep-out
--------

The keep-out covers a fifth of the wide die's width and a quarter of its
height from the south-west die corner, rounded out to whole sites and rows,
so it is 364.32 x 287.28 um. It keeps its size and position in the narrow
outline, where it is 21.4% of the width. Inside it there are no rows, a hard placement blockage, and routing
obstructions on Metal1 to Metal4. The core ring and the TopMetal1 straps cross
it, which the fuse bank allows above Metal4. No pin stands on its edges.


Keep-out clearance
~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.6 started the rows at the keep-out's east edge, so the cells
there reached 0.24 um into the keep-out with NWell and 0.07 um with pSD.
From release 1.7 no shape of the block below Metal5 lies in the keep-out, and
every such shape stays far enough from its edge that a fuse bank drawn up to
the edge, with wells, buried layer and devices on nets of its own, meets the
kit's spacing rules against the block with no margin of its own.

Each layer's clearance is the largest of the kit's spacings between that layer
of the block and a shape of the fuse bank, thick-oxide and 3.3 V devices
included since the fuse bank may have them. ``scripts/keepout_clearance.py``
reads the rule values from the kit's DRC settings, measures each layer's
largest overhang past the cell boundary in the kit's cell GDS (cells are placed
mirrored, so both sides count), and writes the table below and the clearance
file ``flow/keepout_clearance.json``, which the layers check reads. ``make
keepout-clearance`` derives both again in CI and fails if they or the
floorplan settings differ.

.. include:: keepout_clearance.rst

The rows keep the largest sum of a layer's overhang and clearance: NWell, with
the clock gate ``sg13g2_slgcp_1``'s 0.30 um beside the cell and the 2.20 um of
PWell that rule NBL.d asks between a foreign nBuLay and the block's NWell,
which is more than NW.b1's 1.80 um between two NWells. That is 2.50 um,
rounded up to six sites, 2.88 um east of the keep-out. Above and below a cell
NWell reaches 0.39 um past the boundary, so the north edge needs 2.59 um,
one row of 3.78 um. The capture SRAM's halo already holds no cells there; the
keep-out step cuts the one row that starts on the keep-out's top edge, so its
Metal1 rail does not run along that edge either.

The floorplan draws:

* the keep-out itself, unchanged: one placement blockage and one Metal1 to
  Metal4 obstruction from (0, 0) to (364.32, 287.28) um, the only blockage at
  the die origin, which every script takes as the keep-out;
* a placement blockage strip from (364.32, 0) to (367.20, 291.06) um, east of
  the keep-out up to one row above it, which covers the north-east corner;
* Metal1 to Metal4 obstruction strips 0.42 um wide along the east and north
  edges. The router keeps its minimum spacing (0.18 um on Metal1, 0.21 um
  above) from a blockage, so routed metal stays at least 0.60 um from the
  keep-out, the spacing that M1.f and Mn.f ask next to a line wider than
  10 um;
* rows that start at x = 367.20 um up to y = 291.06 um, in both outlines:
  the narrow floorplan takes the strip from the settings
  (``FLOORPLAN_KEEPOUT_CLEARANCE``, ``FLOORPLAN_KEEPOUT_ROUTING_CLEARANCE``),
  not from the wide layout's blockages, so it is drawn once.

Activ fill keeps 1.5 um, GatPoly fill 1.1 um and metal fill 1.0 um from the
keep-out, each more than its layer's clearance. The die, core, SRAM positions,
grid and pins stay those of release 1.4, and the abstract with them. The
floorplan check holds the strip, the rows and the routing strips on each
placed outline, and the layers check holds every layer of each filled GDS out
of the keep-out grown by that layer's clearance (run ``keepout-1.7``).


SRAM placement
--------------

Every SRAM has its signal pins on one long edge, the south edge in R0 and the
north edge in MX. The script turns each pin face to the channel or region that
its traffic comes from.

=================  ============  ===========  ===========================================================
instance           macro         orientation  position
=================  ============  ===========  ===========================================================
``u_cap_ram0``     64x64         MX           one halo east of the core edge, one halo above the keep-out
``u_cap_ram1``     64x64         R0           above ``u_cap_ram0``, across the capture channel
``u_win_ram``      256x16        MX           west of ``u_stage_ram0``, 40 um apart, in its row
``u_stage_ram0``   256x32        MX           lower stage pair, west bank
``u_stage_ram1``   256x32        MX           lower stage pair, east bank, one halo from the core edge
``u_stage_ram2``   256x32        R0           upper stage pair, west bank
``u_stage_ram3``   256x32        R0           upper stage pair, east bank, 60 um below the core top
``u_acc_ram``      256x48        MX           one halo from the east and south core edges
=================  ============  ===========  ===========================================================

Stage memory 0 (``u_stage_ram0`` and ``u_stage_ram1``) faces stage memory 1
(``u_stage_ram2`` and ``u_stage_ram3``) across the datapath channel. The
window SRAM faces the west mouth of the same channel, and the accumulator
faces the readout, peak search and solver above it. The stage banks, the
window SRAM and the accumulator are measured from the east edge, and the
capture SRAMs from the west edge and the keep-out.

Each SRAM is fixed, and a hard placement blockage keeps cells one halo of
20 um away from it, except on the pin face, where the halo is 5 um so that the
registers that serve the pins stand close to them. The script stops if a halo
reaches another SRAM or the keep-out.


Channels
--------

==================  ======  ==================================================================
channel             height  contents
==================  ======  ==================================================================
capture             100 um  sample bus registers, capture address and stage-1 read registers
datapath            150 um  bank swap, butterfly, write swap and bank address registers
==================  ======  ==================================================================

The capture channel keeps 90 um of rows between the two 5 um pin-face halos,
and no blockage covers its west mouth, through which the sample bus enters.
After placement the cells in it fill 57.4% of its area, within the 65% that the
check allows. The datapath channel keeps 140 um between its halos.


Pins
----

===============================================  =====  ======  ==========================================================
pins                                             edge   layer   position
===============================================  =====  ======  ==========================================================
``smp_data``, ``smp_valid``                      west   Metal3  spread over the capture channel mouth, 5 um from its ends
``coef_ready``, ``coef_valid``, ``coef_data``    east   Metal3  2 um apart, centred at a third of the die height
``ring_in_*``, ``ring_out_*``                    south  Metal2  8 um apart, from 60 um east of the keep-out
clocks, resets, scan                             north  Metal2  spread from 10% to 80% of the wide die's width
===============================================  =====  ======  ==========================================================

The sample bus therefore lands just above the keep-out. On the north edge the
order from west to east is ``ring_clk``, ``ring_rst_n``, ``scan_in[7]``,
``scan_out[7]``, ``scan_mode``, ``scan_en``, ``rst_n``, ``clk`` and then the
input and output of chains 0 to 6 side by side. Every pin sits on a routing
track. In the narrow outline the north, west and south pins keep their
coordinates and the east pins their heights and order. The integration
notes list every pin of both outlines.


Power grid
----------

=========================  ====================  ======================================================
shapes                     layer                 size
=========================  ====================  ======================================================
core ring, VDD and VSS     Metal5 and TopMetal1  5 um wide, 2 um apart, 4.5 um outside the core
rails on every row         Metal1                0.44 um, on the row edges
straps across the core     TopMetal1             2.2 um wide, 75.6 um pitch, VDD and VSS alternating
straps across each SRAM    Metal5                2.0 um wide, VDD every 16 um, VSS 8 um beside it
=========================  ====================  ======================================================

The TopMetal1 straps run over the full core height and are the block's supply
pins. The first VSS strap is centred 13.6 um and the first VDD strap 51.4 um
east of the core edge, and both repeat every 75.6 um. VDD and VSS straps are
therefore 37.8 um apart, and every rail meets a strap of its own net every
75.6 um, where a via stack from Via1 to TopVia1 joins them. Nothing is drawn
on TopMetal2, because the chip's TopMetal2 grid crosses the straps and feeds
them through TopVia2.

The SRAMs bring their supplies up as Metal4 stripes (``VDD!`` in the lower
38.8 um, ``VDDARRAY!`` from 45.5 um up, ``VSS!`` full height), and the Metal5
straps of each SRAM's own grid cross them and reach up to the TopMetal1
straps. At a 16 um pitch at least one VDD strap lands on the 18.9 um of
``VDDARRAY!`` stripes of a 64x64 macro in either orientation, which the check
confirms for every SRAM.

Over the rows Metal5 carries no straps. They would run parallel to the Metal1
rails and reach none of them, and the grid generator could not connect the
rails under them, so Metal5 stays free for signals there. Signals route on
Metal2 to Metal5.

The width and pitch of the TopMetal1 straps follow from the static drop, the
current density, the tracks that the via stacks take from the router and the
chip's TopMetal2 grid. The solver figures below are those of run
pdn-derivation.

Drop budget
~~~~~~~~~~~

The static drops of the block and of the chip add on each rail, so the 3%
limit per rail is shared. The block takes 1%, and the chip's TopMetal2 grid,
its pads and the package keep the other 2%. The grid is sized with the largest
current, that of the fast corner, against the smallest share, 1% of the slow
corner's 1.08 V (10.8 mV), so that it holds at every corner.

=======================  ======  =======  ======
figure                   slow    typical  fast
=======================  ======  =======  ======
supply, V                1.08    1.20     1.32
standard cells, mW       16.6    21.5     30.8
SRAMs, mW                13.4    16.1     20.2
current, mA              27.7    31.3     38.6
standard-cell current    0.86    1        1.30
SRAM current             0.92    1        1.14
=======================  ======  =======  ======

The typical figures are those of run signoff-final, at 140 MHz with the
workload's activity. For the other corners each instance's typical power is
scaled with the kit's Liberty files at the same clock and activity. Internal
power follows the ratio of the cell's mean internal energy, switching power the
square of the supply, and leakage the cell's own leakage ratio. The current is
the power over the corner's supply, and leakage stays below 0.05 mW at every
corner. The currents below are those of the signoff-final layout, and the fast
figures are these times 1.30. For the narrow outline they are also multiplied
by 1.108, the ratio of the two free areas, because the same cells stand closer.

The 160 MHz grade has the same grid. With the same activity a cycle, its
switching current grows with the clock by 8/7, which takes the block's worst
drop in the narrow outline at the fast corner from 3.2 to 3.7 mV, about a
third of its share, before any change in the grade's netlist is counted. At
the typical corner the sign-off measures a static drop of
1.19 mV in ``tical``, 1.00 mV in ``tical_narrow``, 1.13 mV in ``tical_160``
and 1.24 mV in ``tical_narrow_160`` (run ``signoff-1.5``),
against 1.06, 0.84, 1.13 and 1.08 mV in release 1.4 (run ``signoff-1.4``).

Worst path
~~~~~~~~~~

The worst path runs from a TopMetal2 line through its TopVia2 cuts, along the
strap to halfway to the next feed, down the via stack and along the rail to
halfway to the next strap. A line of sheet resistance :math:`R_s` and width
:math:`w` that carries a uniform load of :math:`i` per um and is fed at both
ends, a span :math:`S` apart, drops at its middle

.. math::

   \Delta V = \frac{R_s}{w} \, i \, \frac{S^2}{8}

The rail takes :math:`S` as the strap pitch of one net, and the strap takes
the pitch of the chip's TopMetal2 lines of one net. A via level drops its
current times the cut resistance over the number of cuts. An array of cut
size :math:`c`, cut space :math:`s` and enclosure :math:`e` holds

.. math::

   n = \left\lfloor \frac{w - 2e + s}{c + s} \right\rfloor

cuts across a width :math:`w`. Under a 2.2 um strap that is 5 cuts on each of
Via1 to Via4 and 2 on TopVia1, so a stack has 18 ohm.

===========================  ==============  ==================  =============
resistance                   technology LEF  extraction rules    setRC.tcl
===========================  ==============  ==================  =============
Metal1, ohm/sq               0.135           0.110
Metal2 to Metal5, ohm/sq     0.103           0.088
TopMetal1, ohm/sq            0.021           0.018
TopMetal2, ohm/sq            0.0145          0.011
Via1 to Via4, ohm a cut      20                                  2.0
TopVia1, ohm a cut           4.0                                 0.4
TopVia2, ohm a cut           2.2                                 0.22
===========================  ==============  ==================  =============

The derivation takes the technology LEF's values, as the sign-off does. The
extraction rules and the via values of ``setRC.tcl`` give 0.58 mV on the same
layout where the LEF values give 1.42 mV. The per-length values of
``setRC.tcl`` for the routing layers are correlation figures for signal wires,
not sheet resistances. Note that the flow writes them into its database, so an
analysis of that database must set the LEF values first.

=============================  ===========  ========
worst path, fast, wide         current      drop, mV
=============================  ===========  ========
Metal1 rail, span 75.6 um      0.99 uA/um   0.22
via stack, 18 ohm              75 uA        1.34
TopMetal1 strap, span 75.6 um  7.0 uA/um    0.05
TopVia2, one cut, 2.2 ohm      0.53 mA      1.16
sum                                         2.77
=============================  ===========  ========

The table takes the chip's TopMetal2 lines of each net every 75.6 um and the
hottest places of the layout. The hottest stack collects 57 uA (typical) from
75.6 um of rail, and the hottest 75.6 um of strap, over an SRAM, takes 0.41 mA.
The solver gives 1.42 mV (VSS, typical) for everything but the TopVia2 cut.
That includes the rails that end at an SRAM halo up to 59.6 um past their last
stack, and the SRAMs' Metal5 straps. With the TopVia2 cut added and scaled to
the fast corner, the block drops 2.9 mV in the wide outline and 3.2 mV in the
narrow one, 30% of its share. The sign-off reads 1.06 mV at the typical
corner, with every strap taken whole as the supply.

Strap width
~~~~~~~~~~~

=======================================  =========  ============================================
lower limit                              width, um  from
=======================================  =========  ============================================
current density, fast, narrow            0.19       2.8 mA at 15 mA/um
TopMetal1 minimum width (TM1.a)          1.64       kit rule
one TopVia2 cut from the chip            1.90       0.9 um cut, 0.5 um enclosure (TV2.a, TV2.c)
two TopVia1 cuts onto the SRAM straps    2.10       0.42 um cuts, space and enclosure (TV1.a to d)
=======================================  =========  ============================================

The last limit binds. Below 2.1 um only one TopVia1 cut fits across the strap,
and the grid generator then makes none of the 657 TopVia1 arrays on the 2 um
Metal5 straps of the SRAMs (``PDN-0110``), so every SRAM is cut off from the
grid. At 2.2 um the TopVia1 enclosure has 0.05 um to spare, and the chip's
TopVia2 cut lands with 0.15 um to either side. A wider strap buys little. At
4.4 um the stack has 11 cuts a level and the block drops 2.6 mV instead of
3.2 mV, but every stack then blocks 10 or 11 Metal2 and Metal4 tracks instead
of 5. The width stays at 2.2 um.

Strap pitch
~~~~~~~~~~~

The grid was rebuilt at other pitches on the signoff-final layout before
detailed routing and solved with the same powers, with the chip's lines every
75.6 um. The fast column is the block's drop at the fast corner in the narrow
outline, with one TopVia2 cut.

=========  ======  ======  ===========  ==========  ================
pitch, um  straps  stacks  typical, mV  fast, mV    Metal2, Metal4
                                                    tracks blocked
=========  ======  ======  ===========  ==========  ================
37.8       94      10,145  0.76         1.7         482 (13.0%)
75.6       47      5,125   1.42         3.2         235 (6.3%)
151.2      24      2,666   3.44         7.4         120 (3.2%)
226.8      16      1,842   5.89         12.2        80 (2.2%)
302.4      12      1,377   8.61         18.2        60 (1.6%)
=========  ======  ======  ===========  ==========  ================

The drop grows faster than the pitch, because the rail part grows with its
square and every stack collects a longer piece of rail. The share allows
151.2 um, and 226.8 um only with two TopVia2 cuts on every crossing
(10.4 mV). The narrowest SRAM sets a limit of its own. The window SRAM is
236.8 um wide, so a pitch above 234.6 um can leave it without a strap of one
net. Current density sets none, since even at 302.4 um the largest strap
carries 12 mA of its 33 mA.

The pitch stays at 75.6 um. The rest of the share is left for the dynamic
drop, which was not analysed, and for the narrow outline, whose figures are
scaled and not solved. The router does not need the tracks that a
larger pitch would free (see Router cost below). If it ever does, 151.2 um is
the next step within the share.

Current density
~~~~~~~~~~~~~~~

The limits are the technology LEF's ``DCCURRENTDENSITY AVERAGE``, per um of
width for a metal and per cut for a via.

===================================  =======  ========  ============  ====
element                              limit    typical   fast, narrow  use
===================================  =======  ========  ============  ====
TopMetal1 strap, 2.2 um              33 mA    1.94 mA   2.79 mA       8%
TopVia2 feed, one cut                10 mA    0.41 mA   0.59 mA       6%
TopVia1 onto an SRAM strap, 2 cuts   2.8 mA   0.14 mA   0.20 mA       7%
rail stack, Via1 to Via4, 5 cuts     2.0 mA   57 uA     83 uA         4%
Metal1 rail, 0.44 um                 0.44 mA  19 uA     27 uA         6%
Metal5 SRAM strap, 2.0 um            4.0 mA   0.10 mA   0.15 mA       4%
===================================  =======  ========  ============  ====

The strap figure is the whole current of the busiest strap, as if it were fed
at one end, so every piece between two feeds carries less. No element comes
near a tenth of its limit.

Router cost
~~~~~~~~~~~

The grid generator draws a via array on every level of a stack, and each
array leaves a pad on Metal2 to Metal5.

=======  ===========  ==========  ===================================================
layer    pad, um      direction   tracks taken
=======  ===========  ==========  ===================================================
Metal2   1.84 x 0.29  vertical    5 under every strap, over the full core height
Metal3   1.93 x 0.20  horizontal  1, the track over the rail, cut at every stack
Metal4   1.84 x 0.29  vertical    5 under every strap, over the full core height
Metal5   1.93 x 0.62  horizontal  3, the rail's track and its neighbours, cut at every stack
=======  ===========  ==========  ===================================================

A vertical track under a strap meets a pad of the strap's net at every second
rail, 7.56 um apart, so it is lost for routing across the rows. Each strap
thus costs 5 Metal2 and 5 Metal4 tracks, 235 of the 3,709 tracks over the
core on each layer (6.3%). On the horizontal layers one Metal3 track in nine and one Metal5
track in three are cut every 75.6 um. In run signoff-final the router put
10.5 mm of Metal2 on the blocked tracks, in short pieces between the pads,
against 485 mm on the others. Metal2 and Metal4 then fill about 12% and 11% of
their tracks, and the route has no overflow.

Chip grid on TopMetal2
~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 supply lines run east to west across the block, each over
every strap of both nets, and land on the straps of their own net through
TopVia2. The 2.2 um strap takes one column of TopVia2 cuts, and the line's
width sets the rows by the cut formula above (0.9 um cuts, 1.06 um space,
0.5 um enclosure). A line gets one cut from 2.0 um and two from 3.86 um.
Every TopMetal2 line over the block runs beside its neighbours for its full
length, so rule TM2.bR applies to every line wider than 5.0 um and keeps
5 um to both neighbours, signals included. A line of 5.0 um or less needs only
the 2 um of TM2.b.

=====================  =============  ===========  ============
pitch of one net, um   feeds a strap  one cut, mV  two cuts, mV
=====================  =============  ===========  ============
37.8                   29 or 30       2.7          2.3
75.6                   14 or 15       3.2          2.6
151.2                  7 or 8         4.2          3.1
302.4                  3 or 4         7.8          5.5
567.0                  2              10.2         7.3
=====================  =============  ===========  ============

The table gives the block's drop at the fast corner in the narrow outline on
the present grid. The strap adds little along its length, so the pitch of
the lines matters mainly through the current of each TopVia2 cut. You must
run the lines of each net at most 302.4 um apart if they are 3.86 um to 5.0 um
wide, and at most 151.2 um apart if they are narrower. Every strap then has at
least 3 feeds of two cuts or 7 feeds of one, and the block stays within about
half its share. The platform's own chip grid, 2.2 um lines at 75.6 um, gives
14 or 15 feeds a strap and 3.2 mV. The chip's own drop along TopMetal2 counts
in its 2% and is not derived here.

The grid covers about 7% of the die with TopMetal1, against the 25% minimum
global density of rule TM1.c. Since release 1.6 the fill stage adds 5 um
TopMetal1 squares at least 3.0 um from the straps, which bring the layer to
26.9% (specification, section Metal fill). The fill does not touch the grid.

Straps in the narrow outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The straps keep their x positions when the east edge moves in, and the three
eastmost ones drop out. The ring moves with the edge and feeds the rail ends
there, 35.8 um (VDD) and 66.6 um (VSS) past the last straps, both within one
pitch. Every SRAM is at least 236.8 um wide and keeps at least three straps
of each net in either outline.

=========================  ===========================  ===========================
figure                     wide                         narrow
=========================  ===========================  ===========================
core, x                    20.16 to 1,800.48 um         20.16 to 1,680.96 um
VDD straps                 23, 71.56 to 1,734.76 um     22, 71.56 to 1,659.16 um
VSS straps                 24, 33.76 to 1,772.56 um     22, 33.76 to 1,621.36 um
longest rail span          79.72 um, VDD to the ring    75.6 um
Metal2, Metal4 tracks      235 of 3,709 (6.3%)          220 of 3,460 (6.4%)
block drop, fast           2.9 mV                       3.2 mV
=========================  ===========================  ===========================

The narrow figures are scaled from the wide layout and were not solved on a
narrow one.

Result
~~~~~~

=======  =======  ==================  ==============================================
figure   present  supported           bound by
=======  =======  ==================  ==============================================
width    2.2 um   2.1 um and more     two TopVia1 cuts onto the SRAMs' Metal5 straps
pitch    75.6 um  up to 151.2 um      the block's 1% share at the fast corner
=======  =======  ==================  ==============================================

Both figures stay as they are. The derivation gives no reason to change them,
because the drop stays well within the block's share and no element reaches a
tenth of its current limit, while a larger pitch would free tracks that the
router does not need.


Clock tree
----------

The tree clocks the SRAM clock pins about 0.7 ns ahead of the registers at the
slow corner, which covers the SRAMs' long input hold time (design review,
DR-8) and adds the same time to every SRAM read. Until the tree is built the
constraints model the lead as a latency of -0.7 ns on each SRAM clock pin. The
tree builder then turns that latency into tree delay, and the propagated clock
replaces it. Leaf clusters hold at most 8 sinks, the fanout limit of the kit's
Liberty. The lead that each layout reaches is in the integration notes
(section Clocks).

Slew aim
~~~~~~~~

Since release 1.5 the tree is built at a slew aim of 0.15 ns at the slow
corner. Without an aim the tree builder takes about 0.084 ns from the
libraries, and it holds that with large buffers on long wires. In
``tical_160`` of release 1.4 the 64 ``sg13g2_buf_8`` leaves drew 1.20 mW, the
22 ``sg13g2_buf_16`` in the tree 0.84 mW, and the trunk above the units
1.59 mW of the 27.37 mW of logic power (run ``power-baseline-1.4``). At the
looser aim the clock pins of ``tical``, ``tical_160`` and
``tical_narrow_160`` see 82.9, 82.4 and 81.1 ps of slew at the typical corner
(run ``signoff-1.5``), against the 150 ps that the sign-off allows there.

From release 1.8 every tree aims at 0.20 ns. Release 1.7's 160 MHz trees
had grown deeper than release 1.6's (``tical_narrow_160``: 8 to 15 levels
against 5 to 10), and because the registers follow the SRAM branches by the
lead, every register carried the later SRAM arrival, with twice the buffers
of drive 16 and twice the padding cells (run ``tree-1.8``). At the looser
aim the tree builder uses fewer and smaller cells on every level, 8 to 12%
less clock network power at the workload, at the same lead. The inverter
tree of ``tical_narrow`` kept 0.15 ns until the power attempts of the same
release, where 0.20 ns took only 0.012 mW out of it (run ``power-1.8``). At
the typical corner the clock pins of ``tical``, ``tical_narrow``,
``tical_160`` and ``tical_narrow_160`` now see 101.3, 79.3, 92.6 and 101.4
ps of slew, against the 150 ps that the sign-off allows there (run
``signoff-1.8-final``). The clock networks with fill draw 4.705, 4.171,
4.320 and 4.381 mW, against 4.735, 4.090, 5.247 and 5.434 mW in release
1.7.

The tree of ``tical_narrow`` is built from inverters of drive 2 to 16 at the
same aim (``CTS_CELLS_tical_narrow`` in the 140 MHz grade's settings). With
the library's buffers its tree padded the ungated branches with 141
``sg13g2_buf_16`` cells (1.73 mW), and its logic power came out only 9.4%
below release 1.4 (run ``power-1.5``). In release 1.5 its clock pins saw
112.7 ps of slew at the typical corner, and the worst setup path of the
layout, in the readout's inverse DFT, kept only +0.040 ns, because the
capture register's clock arrived 0.16 ns before the launch register's.

SRAM lead
~~~~~~~~~

The registers are clocked last, so their insertion is the SRAM branches'
delay plus the lead. The accumulator SRAM lies about 1 mm from the clock pin,
so its branch cannot be made short. Taking 0.4 ns out of the register
branches alone would leave a lead of about 0.3 ns, and then the
SRAM reads at 6.25 ns would fail and the SRAM inputs would need hold buffers
(design review, PR-5). The lead therefore stays at about 0.7 ns, and levels
come out of the register branches only as far as the SRAM branches lose the
same delay. The development build of the wide 140 MHz layout kept the lead
at 0.62 to 0.71 ns (run ``power-1.5-dev``).

The 160 MHz grade's SRAM reads have the least room. At 6.25 ns a read of the
256x48 keeps about 0.65 ns for the wire from the SRAM's pins to the register
that takes the data, against about 1.5 ns at 7.142 ns, once the uncertainty,
the setup of the scan flip-flop and the derate on the early clock are counted
(specification, section Speed grades). The registers that take the SRAM data
must therefore stand beside the pins, and a lead that falls 0.1 ns short
takes a sixth of that margin.

Release 1.5 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of ``clk`` at the slow corner. Insertion is measured at
the register clock pins, and the SRAM lead is each SRAM clock pin's arrival
ahead of the registers' mean. The release 1.4 figures come from the clock
check of run ``own-checks-160``, whose 140 MHz columns are those of run
``signoff-1.3`` on the same layouts. The release 1.5 figures come from the
clock check of the own checks in run ``signoff-1.5``. The counts of cells of
both releases come from run ``power-1.5``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 140 MHz grade
     - ``tical``, 1.4
     - ``tical``, 1.5
     - ``tical_narrow``, 1.4
     - ``tical_narrow``, 1.5
   * - buffer levels
     - 7 to 14
     - 6 to 11
     - 6 to 12
     - 6 to 14
   * - buffers and inverters
     - 1,063
     - 1,167
     - 1,100
     - 1,182
   * - clock gates
     - 8
     - 14
     - 8
     - 14
   * - register insertion, ns
     - 1.552 to 1.685
     - 1.534 to 1.670
     - 1.476 to 1.560
     - 1.239 to 1.387
   * - SRAM lead, ns
     - 0.657 to 0.733
     - 0.623 to 0.711
     - 0.628 to 0.664
     - 0.676 to 0.756

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 160 MHz grade
     - ``tical_160``, 1.4
     - ``tical_160``, 1.5
     - ``tical_narrow_160``, 1.4
     - ``tical_narrow_160``, 1.5
   * - buffer levels
     - 6 to 11
     - 5 to 11
     - 6 to 13
     - 5 to 9
   * - buffers and inverters
     - 1,116
     - 1,075
     - 1,195
     - 1,094
   * - clock gates
     - 8
     - 14
     - 8
     - 14
   * - register insertion, ns
     - 1.429 to 1.547
     - 1.427 to 1.543
     - 1.412 to 1.580
     - 1.456 to 1.699
   * - SRAM lead, ns
     - 0.677 to 0.715
     - 0.656 to 0.699
     - 0.675 to 0.725
     - 0.584 to 0.757
   * - worst slack of an SRAM read, ns
     - +0.451 (``u_stage_ram1``)
     - +0.636 (``u_stage_ram1``)
     - +0.581 (``u_stage_ram3``)
     - +0.661 (``u_acc_ram``)
   * - worst slack of a 256x48 read, ns
     - +0.774
     - +0.714
     - +0.766
     - +0.661

The read slacks come from the sign-offs (runs ``signoff-1.4`` and
``signoff-1.5``). The 140 MHz trees hold more buffers and inverters than in
release 1.4 and the 160 MHz trees fewer, and the clock network of every
layout draws 0.9 to 1.9 mW less at the typical corner (run ``power-1.5``).
Every layout clocks its 5,988 ``clk`` sinks (5,980 registers and 8 SRAMs)
through the levels that the tables give.


Scan chains
-----------

The flip-flops are swapped for their scan twins after the floorplan, and the
eight chains are stitched after the first global placement. Chain 7 holds the
66 ``ring_clk`` flip-flops. The ``clk`` flip-flops are split by position into
seven stripes of equal count, and each of chains 0 to 6 runs south through the
west half of its stripe and back north through the east half, so that it
starts and ends near its pins. A synchronizer's first stage is always placed
in the chain right ahead of its own second stage, so no chain continues from
it elsewhere or ends on it. ``scan_out`` is driven through a buffer from the
last flip-flop of each chain.


Spare cells
-----------

Every layout holds groups of spare cells over its rows, each group 15 logic
cells and five tie cells (the specification, section Spare cells, gives the
contents and the reasons). The layout pictures above mark each group with a
white square at the centre of its cells. ``make spare-plan`` derives the
places from the layout after its ECO stage, and the grade flow then adds the
groups to that layout, with every cell of it locked, and routes only their tie
nets.

Groups keep off these areas, each grown by 5 um:

* the placement blockages, which cover the keep-out and every SRAM with its
  halo,
* the gcells where the layout's own global route put more Metal2 wires than
  there are free tracks, grown by another 20 um,
* the channel east of the stage banks, from their east edge to the core edge
  over their height, whose Metal2 is the fullest of the block (routing
  excerpts of run signoff-1.1: 14 wires over 5 free tracks at 1,807.2 um by
  936.0 um in the wide outline).

A grid point that lands in one of them moves to the nearest rows with room for
a group within one pitch, or is dropped. The groups are then legalized, the
flip-flops first, in the free sites around their points. The own check
``check-spares`` measures the reach from every logic cell to the nearest
placed group (own checks of run ``signoff-1.5``):

=====================  ==============  ===============
level                  groups, cells   worst reach, um
=====================  ==============  ===============
``tical``              70, 1,400       143.2
``tical_narrow``       74, 1,480       144.0
``tical_160``          70, 1,400       143.0
``tical_narrow_160``   75, 1,500       147.2
=====================  ==============  ===============

No spare is used in release 1.5. The groups that release 1.2 placed in the
140 MHz layouts, and the one that release 1.3 used in each, are described in
the release notes.


Narrow outline
--------------

The east neighbour's filter grew, so the east edge moves in by a strip whose
area over the core height is 9% of the wide free area:

.. math::

   w_{strip} = \frac{0.09 \times 1{,}455{,}883\ \mathrm{um^2}}{1{,}092.42\ \mathrm{um}}
   = 119.94\ \mathrm{um} \approx 250 \times 0.48\ \mathrm{um} = 120.00\ \mathrm{um}

The strip is rounded to whole sites so that the rows and tracks keep their
grid. The narrow die is 1,700.64 x 1,137.78 um (1.495:1), the free area
1,455,883 - 120.00 x 1,092.42 = 1,324,793 um2, and the same 724,307 um2 of
cells fill 54.7% of it.

You build it with ``make eco OUTLINE=tical_narrow``, after the wide flow of
the same grade (``GRADE=160`` for the 160 MHz grade). Its floorplan step (``flow/narrow_floorplan.tcl``) starts from the wide database
after the scan chains are stitched and before any repair, so the netlist is
the wide one (specification, section Outline change). It reads the pins, SRAM
positions and blockages of the wide final DEF and places them again:

=========================================  =============================================
object                                     narrow position
=========================================  =============================================
north, west and south pins                 the wide coordinates and layers, unchanged
east pins                                  120.00 um west, same heights and order
keep-out                                   the wide blockage, 364.32 x 287.28 um
``u_cap_ram0``, ``u_cap_ram1``             unchanged, so the capture channel stays
``u_win_ram``, ``u_stage_ram0`` to ``3``,  120.00 um west, same heights, so every
``u_acc_ram``                              channel keeps its height
halos                                      moved with their SRAM
=========================================  =============================================

A script that derived these positions from the narrow core, as the wide
floorplan does, would shrink the keep-out to 340.32 um and move the ring and
north pins. The rows, the keep-out's row cut and obstructions and the power
grid are then made by the same scripts as in the wide floorplan, so the
TopMetal1 straps keep their x positions and the eastmost ones drop out.
Placement, the clock tree with the early SRAM schedule, routing and the ECO
stage then run as in the wide flow, except that the chains are not stitched
again and repair only sizes and buffers.

==============================================  ===================  ===================
figure                                          wide                 narrow
==============================================  ===================  ===================
die, um                                         1,820.64 x 1,137.78  1,700.64 x 1,137.78
free area, um2                                  1,455,883            1,324,793
utilization, synthesized cells                  49.8%                54.7%
cells after placement and repair, um2           758,996 (52.1%)      756,989 (57.1%)
placement density outside keep-out and halos    57.8%                64.1%
capture channel density                         57.3%                62.8%
==============================================  ===================  ===================

The figures are those of the netlist of the RTL freeze, for which both
outlines were sized, from ``make check-floorplan`` on each outline's placed
DEF (runs signoff-both and narrow-first). Release 1.1 kept that placement and
added only the cells of its ECO, 186 wide and 171 narrow (run eco-1.1). The
netlists of release 1.5 fill the same outlines as given in section Outline.


Checks
------

``make check-floorplan`` (``OUTLINE=tical_narrow`` for the narrow outline)
runs ``scripts/check_floorplan.py`` on the placed DEF and that outline's flow
settings. It reports each check as it runs and fails if an input is missing.

==================  ==========================================================================
check               rule
==================  ==========================================================================
outline             die and core margins equal the outline's settings
aspect              1.6:1 within 1%, wide outline only
utilization         synthesized cells over free area, printed in both grades since release
                    1.5, and held up to release 1.4 within one point of the outline's
                    target (50% wide, 54.7% narrow)
density             placed cells over the area outside keep-out and halos, at most 65%
capture_channel     placed cells in the capture channel, at most 65%
keepout_*           the settings' size at the die corner, no cell, no row, a placement
                    blockage, obstructions on Metal1 to Metal4
pins                each port on its edge, the sample bus in the capture channel, ring pins
                    east of the keep-out, north pins west of 1450/1690 of the die width
macros              orientations as above, both channel heights, all SRAMs fixed, no overlap
sram_straps         a Metal5 VDD strap over every ``VDD!`` and ``VDDARRAY!`` pin
routing_layers      signals up to Metal5, supply on TopMetal1, nothing on TopMetal2
scan_flops          every register is a scan flip-flop
scan_chains         eight chains from ``scan_in`` to ``scan_out``, chain 7 only ``ring_clk``,
                    chains 0 to 6 only ``clk`` and within 10% of each other, no chain
                    ending on a synchronizer's first stage
==================  ==========================================================================
