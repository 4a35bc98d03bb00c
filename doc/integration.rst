Integration notes
=================

The block ``tical`` is delivered to chip integration as a hard macro in two
outlines, until the floorplan owner approves the outline change for the east
neighbour, and in two speed grades, 140 MHz and 160 MHz. Both outlines of a
grade have the same netlist. Each has 203 signal pins on its edges, its
supplies on TopMetal1 straps and a keep-out for the fuse bank in the
south-west corner. Its ports are those of the interface document, section
Ports, and its clocks and resets those of the specification, section Clocks
and resets.

================  =====================  ==========  ==========================================
outline           die, um                area, mm2   use
================  =====================  ==========  ==========================================
``tical``         1,820.64 x 1,137.78    2.071       the outline of the RTL freeze
``tical_narrow``  1,700.64 x 1,137.78    1.935       east edge 120.00 um further west
================  =====================  ==========  ==========================================

Both outlines have the same height, west and south edges, keep-out and north,
west and south pins. Only the east edge and its pins move. You build the views
of both with ``make handoff``, which takes about a minute on eight threads and
ends with the check described below.


Choosing a speed grade
----------------------

Both grades have the same RTL, ports, registers, cycle counts and abstract,
and the chip floorplan takes either one in the same place (specification,
section Speed grades). You choose by the sample rate of the digitizer, since
the sample bus carries eight samples a ``clk`` cycle:

======================  ================================  ===========  ===========================
grade                   levels                            ``clk``      sample rate
======================  ================================  ===========  ===========================
140 MHz                 ``tical``, ``tical_narrow``       7.142 ns     up to 1.12 GS/s
160 MHz                 ``tical_160``,                    6.25 ns      up to 1.28 GS/s
                        ``tical_narrow_160``
======================  ================================  ===========  ===========================

The 160 MHz grade is signed off at 6.25 ns only, and its figures below are
those of that period. It is a new layout with its own netlist, so it has its
own models and masks. At the typical corner ``tical_160`` draws 42.0 mW
against 37.6 mW for ``tical`` (run ``signoff-1.4``), because the workload
takes about the same energy (11.5 uJ) in a shorter time. The 140 MHz grade
keeps the layouts of release 1.3.

You build the views of the 160 MHz grade with ``make handoff GRADE=160``,
after its layouts and sign-offs, and compare them with the 140 MHz views of
the same outline with ``make handoff-compare GRADE=160``.


Delivered views
---------------

``make handoff`` writes the 140 MHz views of each outline to its own folder,
``build/handoff/tical/`` and ``build/handoff/tical_narrow/``. Each is made
from the layout of that outline's metal-only change of release 1.3, which is
the layout that its sign-off judges (``build/signoff/tical`` and ``build/signoff/tical_narrow``).
The target rebuilds neither the layouts nor the sign-off runs, so you run
``make signoff`` first, and ``make handoff`` stops if an input is missing.
The file names are the same in both folders, and the cell is ``tical`` in
every view.

==============================  ============================================================
file                            contents
==============================  ============================================================
``tical.gds``                   the final GDS, with the SRAMs' layouts merged in
``tical.lef``                   abstract with pins, supply pins, obstructions and antenna data
``tical.v``                     netlist without supply pins and without fill cells
``tical.pg.v``                  the same netlist with ``VDD`` and ``VSS`` connected
``tical_CORNER.lib``            timing model of one corner, one file per corner
``tical_CORNER.spef``           parasitics of one corner, one file per corner
``tical_func.sdc``              constraints of mode ``func`` on the routed layout
``tical_shift.sdc``             constraints of mode ``shift`` on the routed layout
``equivalence/``                verdict and report of the proof of ``tical.v`` against the RTL
``tical_spares.csv``            every spare cell and tie: instance, cell, place in um, orientation, group, release that used it and the net it drives
==============================  ============================================================

The work files and the tools' logs stay in ``build/handoff_work/``.

The views of the 160 MHz grade are written to
``build/grade_160/handoff/tical_160/`` and
``build/grade_160/handoff/tical_narrow_160/``, from the grade's final layouts
and its own sign-off runs (``build/signoff/tical_160`` and
``build/signoff/tical_narrow_160``). They have the same file names, and the
cell is ``tical`` in every view, so a top changes grade by reading the other
folder.
Against the 140 MHz views of the same outline they differ as follows:

=====================  ======================================================================
view                   160 MHz grade against 140 MHz
=====================  ======================================================================
``tical.lef``          the same size, pins and obstructions; the pins' antenna data are
                       the grade's own, from its route
``tical_CORNER.lib``   own arcs, clock tree delays and minimum period, from the grade's
                       layout and constraints, with the same pins and area
``tical_CORNER.spef``  own parasitics, from the grade's route
``tical_func.sdc``     ``clk`` at 6.25 ns, crossing and reset bounds at 6.25 ns, scan inputs
                       at 3.125 ns, every port budget as at 140 MHz
``tical_shift.sdc``    the same 25 MHz clocks, crossing bounds at 6.25 ns
``tical.v``,           own netlist from the grade's synthesis, with its own cells, instance
``tical.pg.v``         names and spare cells
``equivalence/``       proof against the RTL that the grade's synthesis read
``tical.gds``          own placement and route, with the same die, SRAM positions, keep-out,
                       grid and pins
``tical_spares.csv``   the grade's own spare groups, none of them used
=====================  ======================================================================

``make handoff-compare GRADE=160`` fails if the grade's abstract differs from
the 140 MHz one in its size, pins, properties or obstructions, because a chip
that plans for one grade must take the other unchanged. The antenna data of
the pins differ, since each grade routes its own wires to the pins, and the
comparison lists them pin by pin. If your top runs an antenna check across
the block's edge, run it with the LEF of the grade that you use. Run
``handoff-compare-160`` found the antenna data changed on 201 pins of
``tical_160`` and 200 pins of ``tical_narrow_160``, with the size, pins and
obstructions equal.


Corners
-------

===================  =======  ===========  ========================================
corner               supply   temperature  use
===================  =======  ===========  ========================================
``slow_1p08V_125C``  1.08 V   125 C        setup, and the grade's clock
``typ_1p20V_25C``    1.20 V   25 C         IR drop and power
``fast_1p32V_m40C``  1.32 V   -40 C        hold
===================  =======  ===========  ========================================

Each Liberty file names its corner as its operating condition and as its
library (``tical_slow_1p08V_125C`` and so on), and gives the die area as the
cell's area. The kit characterizes the SRAMs' fast corner at -55 C, and the
fast model uses those views with the standard cells at -40 C, as the
sign-off does.


Clocks
------

``ring_clk`` runs at 50 MHz, asynchronous to ``clk``, in both grades. The
register-ring crossing needs the ``clk`` period strictly below two thirds of
the ``ring_clk`` period in the RTL, and the layout's register delays take
some of that (specification, section Register-ring crossing). With the ring
at 50 MHz the main clock can therefore run in these ranges:

=======  ==========================================================  ==============  ===============
grade    ``clk`` period                                              ``clk`` over    scan input
                                                                     ``ring_clk``,   delay in
                                                                     shortest        ``func``
=======  ==========================================================  ==============  ===============
140 MHz  7.142 to 12.8 ns (78 to 140 MHz)                            0.357           3.571 ns
160 MHz  6.25 to 12.5 ns (80 to 160 MHz)                             0.3125          3.125 ns
=======  ==========================================================  ==============  ===============

The scan input delay is half the ``clk`` period, since the tester changes
``scan_in`` and ``scan_en`` at mid-cycle. Scan shift runs both clocks at
25 MHz in both grades.

The clock latency inside the block is long, and you must plan the top's
clock for it. The figures below are the mean arrivals at the registers that
the sign-off measures on each routed layout of release 1.1 (run
signoff-1.1).

=====================================  ==============  ==============
figure                                 ``tical``       ``tical_narrow``
=====================================  ==============  ==============
``clk`` at the registers, slow, ns     1.650           1.542
``clk`` at the registers, fast, ns     0.753           0.696
``ring_clk`` at the registers, slow    0.908           0.743
``clk`` register skew, ns              0.151           0.087
SRAM clock lead at slow, ns            0.66 to 0.73    0.63 to 0.66
=====================================  ==============  ==============

The SRAM clock pins are clocked ahead of the block's registers, by about
0.7 ns at the slow corner and 0.3 ns at the fast corner. This schedule is
built into the block's tree and covers the SRAMs' long input hold time. You
must not balance it away at the top, and no SRAM pin is reachable from a port
without a register in between. The SRAM lead is measured by
``make own-checks`` (clock check) on each layout.

The 160 MHz layouts have trees of their own, built to the same schedule, so
a top that changes grade must take its clock figures from that grade's
models. The sign-off measures these on the grade's layouts (run
``signoff-1.4``), and the SRAM lead comes from the clock check of run
``own-checks-160``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``tical_160``
     - ``tical_narrow_160``
   * - ``clk`` at the registers, slow, ns
     - 1.505
     - 1.493
   * - ``clk`` at the registers, fast, ns
     - 0.674
     - 0.691
   * - ``ring_clk`` at the registers, slow
     - 0.821
     - 0.748
   * - ``clk`` register skew, ns
     - 0.117
     - 0.182
   * - SRAM clock lead at slow, ns
     - 0.677 to 0.715
     - 0.675 to 0.725


Timing figures
--------------

The figures below are read from the timing models at the smallest input slew
and load. Setup and hold are against the rising edge of ``clk`` at its port.
Every timing model of either grade has the same 408 arcs, and those of the
160 MHz grade have tables of their own.

Each cell gives the wide outline's figure, then the narrow one's, in ns.

==================================  ================  ================  ================
figure                              slow              typical           fast
==================================  ================  ================  ================
``clk`` tree delay in the model     1.678 / 1.520     1.104 / 0.997     0.780 / 0.716
``smp_data[0]`` setup               -0.824 / -0.725   -0.567 / -0.491   -0.406 / -0.348
``smp_data[0]`` hold                1.095 / 0.986     0.737 / 0.654     0.524 / 0.460
``coef_data[0]`` clock to output    2.277 / 2.178     1.443 / 1.360     0.981 / 0.907
==================================  ================  ================  ================

In the 160 MHz grade's models (run ``handoff-160``) the same figures are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure, ``tical_160`` / ``tical_narrow_160``
     - slow
     - typical
     - fast
   * - ``clk`` tree delay in the model
     - 1.506 / 1.556
     - 0.974 / 1.000
     - 0.687 / 0.701
   * - ``smp_data[0]`` setup
     - -0.428 / -0.648
     - -0.306 / -0.459
     - -0.222 / -0.344
   * - ``smp_data[0]`` hold
     - 0.717 / 0.900
     - 0.486 / 0.617
     - 0.347 / 0.455
   * - ``coef_data[0]`` clock to output
     - 2.093 / 2.114
     - 1.320 / 1.320
     - 0.889 / 0.879

The 140 MHz block's inputs therefore need 0.46 to 1.10 ns of hold after the
edge at the clock pin, and the 160 MHz block's 0.35 to 0.90 ns. The models
carry the tree delays as clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path``), so a top that reads them can balance its tree to
them. In the 140 MHz grade the narrow outline's tree is shorter, because its
registers lie closer together, while in the 160 MHz grade its latest register
is clocked later than the wide one's. A top that changes outline must
therefore take its figures from that outline's models.

Every figure that involves an SRAM pin (the SRAMs' clock to output, setup
and hold, the paths through them, the hold margin that the SRAM clock lead
buys, and the SRAMs' share of the power) rests on the kit's timing views of
the SRAMs, which are not checked against a simulation of the SRAMs.


Pins
----

Each signal pin is 0.2 um wide and reaches 0.8 um into the die, on a routing
track. North and south pins are on Metal2, east and west pins on Metal3. The
table gives the centre of the first and last pin of each bus in the wide
outline, from west to east or from south to north, and how the pin moves in
the narrow outline. It is written by ``make pin-table`` from both final
layouts, and ``make compare-pins`` checks that the two layouts differ only
so.

.. include:: pins.rst


Keep-out
--------

The keep-out is the rectangle from (0, 0) to (364.32, 287.28) um, at the
south-west corner of the die in both outlines. The block places no cell there
and draws nothing on Metal1 to Metal4, so you can place the fuse bank there
with its own routing up to Metal4. Above it the block draws:

* the core ring on Metal5 and TopMetal1, 5 um wide, along the west and south
  sides in the core margin, 4.5 um outside the core edge,
* the TopMetal1 supply straps that cross it from north to south,
* signal wires on Metal5, which the router may run across it.

The LEF therefore leaves the keep-out free of obstructions on Metal1 to
Metal4 and closes Metal5 and TopMetal1 over the whole die, the keep-out
included. The fuse bank's connections must leave the keep-out below Metal5.


Supplies
--------

``VDD`` and ``VSS`` are block pins on the TopMetal1 straps. The straps are
2.2 um wide, run north to south at a 75.6 um pitch starting 13.6 um east of
the core's west edge, and alternate between the two nets. In the narrow outline they keep
their x positions and the eastmost ones drop out. You connect them from the
chip's TopMetal2 grid through TopVia2 wherever a TopMetal2 line of the same
net crosses a strap. Nothing of the block is drawn on TopMetal2.

The floorplan document, section Power grid, derives what the chip grid must
give: the block takes 1% of the 3% static drop per rail and the chip's grid
and bumps the other 2%. TopMetal2 lines of each net must cross the straps at
most 302.4 um apart (3.86 to 5.0 um wide), or at most 151.2 um apart if
narrower, and keep 5 um between lines wider than 5 um that run side by side
for over 50 um (the kit's TM2.bR). The sign-off measured a static drop of
0.09% (1.06 mV) in the wide outline and 0.07% (0.84 mV) in the narrow one,
with every strap taken as a supply point, and in the 160 MHz grade 0.09%
(1.13 mV) in ``tical_160`` and 0.09% (1.08 mV) in ``tical_narrow_160`` (run
``signoff-1.4``). The drop through TopVia2 and along the straps between chip
feeds is in the derivation, not in these figures.


Metal fill
----------

The block carries no metal fill, so chip fill must bring every layer to the
kit's density rules over the block. Chip fill
may fill Metal1 to Metal5 and TopMetal1 wherever the block draws nothing,
keeping the kit's spacing to the block's shapes, and TopMetal2 freely except
where the chip grid runs. Over the keep-out, chip fill must keep to the fuse
bank's own rules below Metal5, since the fuse bank owns those layers there.
Without fill the block is under the kit's global minimum on Activ
(31% against 35%), on Metal1 to Metal5 (12 to 28% against 35%) and on
TopMetal1 (7% against 25%), and over no maximum, in both outlines of the
140 MHz grade (``make density-report``, run density). The 160 MHz layouts
draw the same grid and carry no fill either. In both of their outlines Activ
is at 31%, Metal1 to Metal5 at 12 to 28% and TopMetal1 at 7%, with no layer
over its maximum (run ``density-160``). Chip fill must close these.


Spare cells
-----------

Both 140 MHz layouts hold groups of spare cells for a later metal-only change:
70 groups in ``tical`` and 69 in ``tical_narrow``, each of 15 logic cells, a
scan flip-flop among them, and five tie cells (specification, section Spare
cells). They stand on a grid over the standard-cell rows, so every logic cell
lies within 150 um of a group, and none stands in the keep-out, on an SRAM or
its halo, or in the channel east of the stage banks. ``tical_spares.csv``
lists each one with its place, and the netlists hold them as cells whose
inputs are tied low and whose outputs are open. Every spare's name begins with
``spare_``. The spares add no pin to the views. Their leakage is part of the
models' ``cell_leakage_power``, and their 17,270 um2 (17,024 um2 in the narrow
outline) lie inside the die, whose area the models give as before.

The 160 MHz layouts hold groups of their own, placed by the same rules after
the grade's ECO stage: 70 groups of 1,400 cells in ``tical_160`` and 68
groups of 1,360 cells in ``tical_narrow_160``, with a worst reach of 146.2 um
and 145.9 um (run ``own-checks-160``). None of them is
used, since the grade's netlist holds the change of release 1.3 as
synthesized logic.

Release 1.3 uses one spare in each 140 MHz layout, the AND2 of the group
nearest to the ring node's main-reset synchronizer: ``spare_g31_and2_1`` in
``tical`` and ``spare_g30_and2_1`` in ``tical_narrow``. ``tical_spares.csv``
marks it with the release and the net that it drives
(``u_ring_node.main_sync_rst_n``), and every other spare is still tied and
open.


Release 1.3 masks
-----------------

Release 1.3 changes the 140 MHz layouts of release 1.2 in the metal and via
layers alone. The 160 MHz grade is a new layout, so every one of its masks is
new, and this section applies to the 140 MHz grade alone. Every cell, fill
included, stands where release 1.2 placed it, and the abstract, the pins and
the die are unchanged. The masks that change are the same in both outlines
(own check ``check-masks``, run ``metal-1.3``):

==========================  ====================================================
masks                       state in release 1.3
==========================  ====================================================
Via1, Metal2, Via2, Metal3  new wires of the change, and the old ones it removed
Via3, Metal4                old wires removed where the changed nets left pins
every base layer, Metal1,   unchanged
Via4, Metal5, TopVia1,
TopMetal1, TopVia2,
TopMetal2
==========================  ====================================================

A mask shop that holds the masks of release 1.2 remakes the six changed
masks and reuses every other.

``rst_n`` reaches the ring node in two ways. As before, the main domain's
reset synchronizer (``u_main_reset``) releases ``main_rst_n`` two ``clk``
edges after ``rst_n`` rises, and the ring node's two flip-flops on
``ring_clk`` (``u_ring_node.u_main_reset_sync``) carry it into the ring
domain. Since release 1.3, ``main_rst_n`` also clears those two flip-flops
through the AND2, together with the ring domain's reset, so the node reports
NOT_READY from the first ``ring_clk`` edge after ``rst_n`` falls. In scan mode
both resets come straight from their ports, so the tester controls the AND2
from ``rst_n`` and ``ring_rst_n``. The path from ``main_rst_n`` to the two
clears crosses from ``clk`` to ``ring_clk``, and its recovery is bounded to one
``clk`` period like the block's other crossings.


How the views are made
----------------------

The router writes the abstract from the final database, and each routing
layer that the block uses is first closed over the whole die. The hand-off
step then cuts the keep-out out of the obstructions on Metal1 to Metal4, and
writes the LEF with a header line that says so. The pins keep their exact
shapes, and every signal pin carries its gate, diffusion and metal antenna
areas.

Each timing model is written in a session of its own, with only that corner's
libraries loaded. A session that holds several corners gives the fast model
the slow clock-to-output times, which would hide hold misses at the top. The
session reads the final database, that corner's SPEF and the functional
constraints with every ``set_driving_cell`` line removed, because the model
would otherwise add the driving cell's delay to every arc from an input. The
clocks are propagated and their source latency is zero, so the model holds
the block's own clock tree delay and nothing of the top's.

The flow extracts the routed layout once, with typical rules. The SPEF of
each corner is therefore taken from the sign-off's extraction, which scales
the capacitance by 1.12 at slow and 0.88 at fast. The check makes sure that
this sign-off run read the same DEF as the views.

Both SDC files are written for the routed layout. The port budgets are
counted from the register whose clock arrival is nearest the mean, so every
input and output delay names that register's clock pin as its reference.
In mode ``func`` ``scan_mode`` is held at 0 and ``scan_out`` is a false path.
``scan_en`` is given a mid-cycle input delay, so that the timing models also
contain its setup and hold.

``tical.v`` is proved equal to the RTL that synthesis read, with ``scan_en``
held at 0 and ``scan_out`` taken off both sides, because scan stitching
drives it after synthesis. The proof takes about half a minute. The
equivalence checker does not read the supply pins of ``tical.pg.v``, so the
check compares that netlist with the proved one instance by instance and
every supply pin with its rail.


Checking the views
------------------

``make check-handoff`` (``HANDOFF_OUTLINE=tical_narrow`` for the narrow
outline) checks the views against the layout and reports each item as it
goes:

* every view exists and is not empty,
* the GDS top cell is ``tical``, has the outline's die and draws nothing on
  Metal1 to Metal4 in the keep-out,
* the LEF size equals the outline, its pins equal the layout's, its supply
  pins lie on TopMetal1 alone, no obstruction below Metal5 reaches into the
  keep-out, and Metal5 and TopMetal1 are closed over the whole die,
* the pins of each Liberty file and of the netlist equal the layout's ports,
  with the same directions, and the Liberty area is the die's,
* each Liberty file names its corner's operating condition with the corner's
  supply and temperature,
* each SPEF is of ``tical``, and the sign-off run that wrote them read the
  same DEF,
* both SDC files create ``clk`` and ``ring_clk``,
* the equivalence proof passed on this ``tical.v``, and ``tical.pg.v`` is the
  same netlist with its supplies tied,
* ``tical_spares.csv`` lists every spare cell of the layout with its cell and
  place, and nothing else, and every Liberty file carries the block's
  leakage,
* a spare marked as used takes every input from a net that the design drives
  and alone drives its listed net, which the design loads, and every other
  spare is neither driven by the design nor drives it,
* the RTL that synthesis read equals the RTL of the checkout,
* for the narrow outline, its LEF is the wide one's with the east edge and the
  east pins 120.00 um further west,
* for the 160 MHz grade, ``clk`` in ``tical_func.sdc`` has the grade's
  period, every crossing and reset bound in both SDC files equals it, the
  scan input delays are half of it, no SDC or model holds the 140 MHz period,
  and no model's minimum ``clk`` period is longer than the grade's.

It fails on a missing or empty input. The keep-out check was seen to fail on
the abstract as the router writes it, before the keep-out is opened.

``make handoff`` then compares each timing model with OpenROAD's timing of the
routed layout under the same SPEF and constraints, one corner a session
(``make handoff-model-check``, under two minutes an outline). It reads the
setup and hold constraint of every input and the early and late
clock-to-output time of every output from the model's tables at the input
transition and output load of the constraints, and fails on a figure outside
the tolerance, on an arc that only one side has and that no constraint
explains, and on a warning from the timer.

The tolerance is 0.010 ns. It was derived from the views of release 1.0, on
both outlines at every corner (run model-compare). Input figures are read at
the first point of the model's tables, so they differ from OpenROAD only where
the router, which writes the models, calculates a delay differently. That
reaches 7.5 ps on the hold of ``ring_in_data``, whose input nets switch in 0.5
to 0.9 ns at the slow corner. Output figures are interpolated on the load
axis, which reads up to 2.4 ps low against OpenROAD at the load itself, and at
the table's own load points the arcs differ from OpenROAD's timing by up to
2.4 ps, so together they reach 4.8 ps. The tolerance covers the larger of the
two and stays well below the 30 to 59 ps by which a driving cell counted into
the models moves the clock-to-output times. Note that the models hold the
clock-to-output times without the 5% derate of the constraints, which your top
must apply to them as to any cell, while the setup and hold constraints
already contain it.

To see what a release changed in the views, run ``make handoff-compare
HANDOFF_PREVIOUS=FOLDER`` with the folder that holds the earlier release's
views of both outlines. It compares the LEF's size, pins, antenna data and
obstructions, each corner's model (area, leakage, pin capacitance and every
arc's tables) and the netlist's cells and connections, and fails only where
the LEF's size or a pin differs, since that breaks your floorplan. Changes in
timing are listed for you to judge.


What is not checked
-------------------

The timing models are not compared with flat timing of a top that holds the
block. Their sessions print their own worst slack, which at the fast corner
reads up to 0.04 ns less hold slack than the sign-off, mainly because the
inputs switch without the driving cell. The sign-off's figures are the
block's.

The LEF is not compared with the GDS shape by shape, and no LVS is run on the
abstract. The antenna data of the pins are as the router computed them, and
no antenna check is run across the block's edge. Cells next to the keep-out
reach into it with their implant and well shapes by up to 0.24 um, which the
fuse bank's placement must allow for. The block's density was measured but
not closed, since it carries no fill.
