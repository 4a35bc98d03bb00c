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
of both outlines of a grade with ``make handoff`` (``GRADE=160`` for the
160 MHz grade), which takes about a minute on eight threads and ends with the
check described below.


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

Each grade is signed off at its own period only, and its figures below are
those of that period. Both grades are built from the same RTL by the same
flow, but each has its own netlist, so each has its own models and masks.
Over the workload's running section ``tical_160`` draws 45.334 mW against
39.316 mW for ``tical`` (sign-off without fill, run ``signoff-1.11``),
because a block takes about the same energy in a shorter time.


Delivered views
---------------

``make handoff`` writes the 140 MHz views of each outline to its own folder,
``build/grade_140/handoff/tical/`` and ``build/grade_140/handoff/tical_narrow/``.
Each is made from the final layout of that outline, the one with the spare
groups, which its sign-off judges (``build/signoff/tical`` and
``build/signoff/tical_narrow``). The target rebuilds neither the layouts nor
the sign-off runs, so you run ``make signoff`` first, and ``make handoff``
stops if an input is missing. The file names are the same in both folders,
and the cell is ``tical`` in every view.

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
``tical_spares.csv``            every spare cell and tie: instance, cell, place in um, orientation, group, and for a used spare the release and the net it drives
``tical_fill_nets.txt``         the nets whose fill was kept back, each with its layers, for a later metal-only change
==============================  ============================================================

The work files and the tools' logs stay in ``build/grade_140/handoff_work/``
(``grade_160`` for the 160 MHz grade).

``make handoff GRADE=160`` writes the views of the 160 MHz grade to
``build/grade_160/handoff/tical_160/`` and
``build/grade_160/handoff/tical_narrow_160/``, from the grade's final layouts
and its own sign-off runs (``build/signoff/tical_160`` and
``build/signoff/tical_narrow_160``). They have the same file names, and the
cell is ``tical`` in every view, so a top changes grade by reading the other
folder. Against the 140 MHz views of the same outline they differ as follows:

=====================  ======================================================================
view                   160 MHz grade against 140 MHz
=====================  ======================================================================
``tical.lef``          the same size, pins and obstructions; the pins' antenna data are
                       the grade's own, from its route
``tical_CORNER.lib``   own arcs, clock tree delays and minimum period, from the grade's
                       layout and constraints, with the same pins and area
``tical_CORNER.spef``  own parasitics, from the grade's route
``tical_func.sdc``     ``clk`` at 6.25 ns, crossing and reset bounds at 6.25 ns, scan inputs
                       at 3.125 ns, every port budget and both handshake bounds (1.25 ns)
                       as at 140 MHz
``tical_shift.sdc``    the same 25 MHz clocks, crossing bounds at 6.25 ns
``tical.v``,           own netlist from the grade's synthesis, with its own cells, instance
``tical.pg.v``         names and spare cells
``equivalence/``       proof against the RTL that the grade's synthesis read
``tical.gds``          own placement and route, with the same die, SRAM positions, keep-out,
                       grid and pins
``tical_spares.csv``   the grade's own spare groups
=====================  ======================================================================

``make handoff-compare`` (``GRADE=160`` for the 160 MHz grade) fails if a
level's abstract differs from release 1.4's in its size, pins or
obstructions, because a chip that planned for release 1.4 must take release
1.5 unchanged, and a chip that plans for one grade must take the other. It
compares each LEF with the committed record of the same level of release 1.4,
which holds that layout's die and pins and its LEF's size, pins and
obstructions. The record holds no antenna data, and each layout routes its
own wires to the pins, so the comparison lists the antenna data that the LEF
carries. If your top runs an antenna check across the block's edge, run it
with the LEF of the level that you use.


Release 1.11 views
------------------

Release 1.11 changes only the ECO stage's power recovery, which sizes
``tical_narrow``'s logic cells down and its flip-flops of drive 2 to drive 1.
``tical``, ``tical_160`` and ``tical_narrow_160`` are release 1.10's layouts,
built again to the same figures, and their views are those of release 1.10.
Against release 1.10 the views of ``tical_narrow`` change as follows:

=========================  ======================================================================
view                       release 1.11 against release 1.10, ``tical_narrow``
=========================  ======================================================================
``tical.lef``              the same size, pins and obstructions (release 1.4's records)
``tical_CORNER.lib``       arcs and clock tree delays of the changed layout, from parasitics
                           with the fill
``tical_CORNER.spef``      the own extraction of the changed layout with the fill as ground
                           wiring
``tical_func.sdc``,        unchanged constraints
``tical_shift.sdc``
``tical.v``,               87 flip-flops of drive 1 in place of drive 2, 1,096 cells resized by
``tical.pg.v``             the recovery (780 down, 316 up), 5 buffers more; proved equal to
                           the RTL
``tical.gds``              release 1.10's placement with the changed cells legalized, 3,059
                           nets routed again, new spare groups and fill
``tical_fill_nets.txt``    the nets whose fill was kept back in the changed layout
``tical_spares.csv``       the spare groups of the changed layout
=========================  ======================================================================

With the fill ``tical_narrow`` draws 39.661 mW at the typical corner over the
workload's running section (release 1.10: 39.704 mW), of which the SRAMs draw
18.976 mW, and keeps +0.284 ns of setup slack at the slow corner (run
``signoff-1.11``).

Run ``handoff-1.11`` checked the views of all four layouts of commit
``bdcd6d1`` (40, 42, 40 and 42 items), proved each netlist equal to the RTL,
found every timing model within 8.7 ps of the block's own timing with fill,
and found each LEF's size, pins and obstructions equal to release 1.4's
records. The views of ``tical``, ``tical_160`` and ``tical_narrow_160`` come
from the same layouts as release 1.10's.


Release 1.10 views
------------------

Release 1.10 builds all four layouts again from new RTL (the bin-256 check
keeps only the logic that decides) with release 1.9's floorplan, keep-out
clearance, trees, constraints and fill rules, ``tical_narrow`` repairing to
0.39 ns. Against release 1.9 the views change as follows:

=========================  ======================================================================
view                       release 1.10 against release 1.9
=========================  ======================================================================
``tical.lef``              the same size, pins and obstructions (release 1.4's records)
``tical_CORNER.lib``       arcs and clock tree delays of the new layout, from parasitics
                           with the fill
``tical_CORNER.spef``      the own extraction of the new layout with the fill as ground wiring
``tical_func.sdc``,        unchanged constraints
``tical_shift.sdc``
``tical.v``,               new in every layout: the smaller bin-256 check, new clock cells
``tical.pg.v``             and repair buffers, each netlist proved equal to the RTL
``tical.gds``              new placement, route and fill
``tical_fill_nets.txt``    the nets whose fill was kept back in the new layout
``tical_spares.csv``       new places of the spare groups
=========================  ======================================================================

Run ``handoff-1.10`` checked the views of all four layouts of commit
``0933973`` (40, 42, 40 and 42 items), proved each netlist equal to the RTL,
found every timing model within 8.7 ps of the block's own timing with fill,
and found each LEF's size, pins and obstructions equal to release 1.4's
records.


Release 1.9 views
-----------------

Release 1.9 builds all four layouts again from new RTL (the offset flag
takes bin 256) and constraints (the handshake crossings bounded at 1.25 ns),
with release 1.8's floorplan, keep-out clearance, trees, margins and fill
rules. Against release 1.8 the views change as follows:

=========================  ======================================================================
view                       release 1.9 against release 1.8
=========================  ======================================================================
``tical.lef``              the same size, pins and obstructions (release 1.4's records)
``tical_CORNER.lib``       arcs and clock tree delays of the new layout, from parasitics
                           with the fill
``tical_CORNER.spef``      the own extraction of the new layout with the fill as ground wiring
``tical_func.sdc``         two new ``set_max_delay`` of 1.25 ns, on the data pins of the
                           request and acknowledge synchronizers' first flip-flops
``tical.v``,               new in every layout: the peak search's bin-256 check, new clock
``tical.pg.v``             cells and repair buffers, each netlist proved equal to the RTL
``tical.gds``              new placement, route and fill
``tical_fill_nets.txt``    the nets whose fill was kept back in the new layout
``tical_spares.csv``       new places of the spare groups
=========================  ======================================================================

Run ``handoff-1.9`` checked the views of all four layouts of commit
``86d7b0e`` (40, 42, 40 and 42 items), proved each netlist equal to the RTL,
found every timing model within 7.8 ps of the block's own timing with fill,
and found each LEF's size, pins and obstructions equal to release 1.4's
records.


Release 1.8 views
-----------------

Release 1.8 builds all four layouts again with new clock trees and a power
recovery, from the same RTL and with release 1.7's floorplan and keep-out
clearance. Against release 1.7 the views change as follows:

=========================  ======================================================================
view                       release 1.8 against release 1.7
=========================  ======================================================================
``tical.lef``              the same size, pins and obstructions (release 1.4's records)
``tical_CORNER.lib``       arcs of the new layout, from parasitics with the fill; the
                           clock tree delays of the new trees
``tical_CORNER.spef``      the own extraction of the new layout with the fill as ground wiring
``tical.v``,               new in every layout: new clock cells, resized cells and repair
``tical.pg.v``             buffers, each netlist proved equal to the RTL
``tical.gds``              new placement and route; Metal1 fill kept 0.6 um back from the
                           critical Metal2 wires
``tical_fill_nets.txt``    new: the nets whose fill was kept back
``tical_spares.csv``       new places of the spare groups
=========================  ======================================================================

Run ``handoff-1.8-final`` checked the views of all four layouts of commit
``a786c4f`` (40, 42, 40 and 42 items), proved each netlist equal to the RTL,
found every timing model within 8.0 ps of the block's own timing with fill,
and found each LEF's size, pins and obstructions equal to release 1.4's
records. They replace the views of run ``handoff-1.8``, whose layouts had no
power recovery in ``tical``.


Release 1.7 views
-----------------

Release 1.7 keeps every block shape below Metal5 out of the keep-out and
back from its edge by each layer's clearance (section Keep-out), and all four
layouts are placed and routed again from the same RTL. Against release 1.6
the views change as follows:

=====================  ======================================================================
view                   release 1.7 against release 1.6
=====================  ======================================================================
``tical.lef``          the same size, pins and obstructions (release 1.4's records)
``tical_CORNER.lib``   arcs of the new layout, from parasitics with the fill
``tical_CORNER.spef``  the own extraction of the new layout with the fill as ground wiring
``tical.v``,           new in every layout: new repair and clock cells and instance names,
``tical.pg.v``         each proved equal to the RTL
``tical.gds``          new placement and route; rows from 2.88 um east of the keep-out and
                       one row above it, Metal1 to Metal4 from 0.60 um, fill and marks
                       as in release 1.6
``tical_spares.csv``   new places of the spare groups
=====================  ======================================================================

With the fill each layout draws 40.488 mW (``tical``), 39.685 mW
(``tical_narrow``), 46.283 mW (``tical_160``) and 46.262 mW
(``tical_narrow_160``) at the typical corner over the workload's running
section, of which the SRAMs draw 18.982, 18.979, 21.685 and 21.681 mW (run
``signoff-1.7``). Setup slack with fill is +0.757, +0.620, +0.266 and
+0.288 ns at the slow corner.


Release 1.6 views
-----------------

Release 1.6 adds the block's own metal fill to all four layouts (section
Metal fill). ``tical_narrow`` is a new implementation with its own netlist,
and the other three keep release 1.5's netlists and layouts up to the fill.
Against release 1.5 the views change as follows:

=====================  ======================================================================
view                   release 1.6 against release 1.5
=====================  ======================================================================
``tical.lef``          the same size, pins and obstructions
``tical_CORNER.lib``   arcs of the filled layout, from parasitics with the fill
``tical_CORNER.spef``  the own extraction with the fill as ground wiring, because the
                       sign-off's extraction leaves the fill out
``tical.v``,           unchanged but in ``tical_narrow``, which has new repair cells and
``tical.pg.v``         instance names; no fill is in any netlist
``tical.gds``          metal, Activ and GatPoly fill and the no-fill marks added; the
                       ``tical_narrow`` layout is new from its clock tree on
=====================  ======================================================================

With the fill each layout draws 0.38 to 0.45 mW more at the typical corner
over the workload's running section: 40.619 mW (``tical``), 39.747 mW
(``tical_narrow``), 46.063 mW (``tical_160``) and 45.313 mW
(``tical_narrow_160``), of which the SRAMs draw 18.985, 18.979, 21.684 and
21.685 mW (run ``signoff-1.6``). The power that the sign-off reports is that
without fill.


Release 1.5 views
-----------------

Release 1.5 adds six clock gates inside the block and builds a new clock
tree, and all four layouts are new implementations of its RTL (release notes,
section Release 1.5). The gates take their enables from the block's own
registers and their test enable from ``scan_en``, so the chip sees no new
port, mode or timing exception, and scan shift is unchanged. Against release
1.4 the views of every level change as follows:

=====================  ======================================================================
view                   release 1.5 against release 1.4
=====================  ======================================================================
``tical.lef``          the same size, pins and obstructions, with the layout's own antenna
                       data at the pins
``tical_CORNER.lib``   new arcs, clock tree delays, minimum period and leakage, with the same
                       pins and area
``tical_CORNER.spef``  new parasitics
``tical_func.sdc``,    the same constraints, written for the new layout
``tical_shift.sdc``
``tical.v``,           new netlists with the six gates, the new tree and new spare groups,
``tical.pg.v``         whose instance and net names differ
``equivalence/``       proof against the release 1.5 RTL
``tical.gds``          new placement and route, with the same die, SRAM positions, keep-out,
                       grid and pins, so every mask is new, in the 140 MHz grade too
``tical_spares.csv``   new groups, none of them used
=====================  ======================================================================

A top that was timed with release 1.4's models must read the new ones,
because the block's clock latency changed with the tree (section Clocks). The
power of each level over the workload's running section, at the typical
corner, is as follows (release 1.5 from run ``signoff-1.5``, release 1.4 from
run ``power-baseline-1.4``):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - mW
     - ``tical``
     - ``tical_narrow``
     - ``tical_160``
     - ``tical_narrow_160``
   * - total, release 1.5
     - 40.205
     - 39.330
     - 45.616
     - 44.904
   * - total, release 1.4
     - 43.269
     - 42.966
     - 49.200
     - 49.255
   * - SRAMs, release 1.5
     - 18.978
     - 18.973
     - 21.679
     - 21.680
   * - leakage, release 1.5
     - 0.011
     - 0.010
     - 0.011
     - 0.011

The notes of release 1.4 gave 37.6 mW (``tical``) and 42.0 mW
(``tical_160``), averaged over the whole workload run with its resets and
window loading, so those figures cannot be compared with the ones above.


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

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - shortest ``clk`` period, ns
     - longest ``clk`` period, ns
     - scan input delay in ``func``, ns
   * - ``tical``
     - 7.142
     - 12.5
     - 3.571
   * - ``tical_narrow``
     - 7.142
     - 12.5
     - 3.571
   * - ``tical_160``
     - 6.25
     - 12.5
     - 3.125
   * - ``tical_narrow_160``
     - 6.25
     - 12.5
     - 3.125

The longest period is the one at which three ``clk`` periods and the two
handshake crossings fit into two ``ring_clk`` periods. The constraints bound
each crossing at 1.25 ns at the slow corner, and the sign-off holds every
layout to that bound. Each layout's crossings are in the table of clock
figures below.

The scan input delay is half the ``clk`` period, since the tester changes
``scan_in`` and ``scan_en`` at mid-cycle. Scan shift runs both clocks at
25 MHz in both grades.

The clock latency inside the block is long, and you must plan the top's
clock for it. Each layout has its own tree, so a top that changes level must
take its clock figures from that level's models. The table below is measured
on the delivered layouts with the parasitics of their views, at the slow and
the fast corner (``make handoff``, step ``handoff-clocks``, run
``handoff-1.11``, tables written by ``make clock-figures``). An arrival at the
registers is the mean over the rising-edge registers of that clock, each
taken midway between its early and late arrival, as the port budgets of the
constraints count it. The spread is the latest less the earliest ``clk``
arrival, and the SRAM clock lead is the register mean less each SRAM clock
pin's arrival. A crossing's delay is its bound less its slack.

.. include:: clock_figures.rst

The SRAM clock pins are clocked ahead of the block's registers, by about
0.7 ns at the slow corner and 0.3 ns at the fast corner. This schedule is
built into the block's tree and covers the SRAMs' long input hold time. You
must not balance it away at the top, and no SRAM pin is reachable from a port
without a register in between. The SRAM lead is measured by
``make own-checks`` (clock check) on each layout.


Timing figures
--------------

The figures below are read from the timing models of the delivered layouts
(run ``handoff-1.11``) at the smallest input slew and load, in ns, the larger
of rise and fall. The
tree delay is the model's longest clock tree path to a rising edge. Setup and
hold are against the rising edge of ``clk`` at its port.

.. include:: model_figures.rst

The block's inputs need hold after the edge at the clock pin, because the
block's own tree delays the edge at its registers. The models carry the tree
delays as clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path``), so a top that reads them can balance its tree to
them. The tree of each level differs, so a top that changes outline or grade
must take its figures from that level's models.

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
south-west corner of the die in both outlines. From release 1.7 the block
draws no shape below Metal5 there (no cell, well, implant, Activ, GatPoly,
contact, Metal1 to Metal4 or via), and it keeps every such shape back from the
keep-out's east and north edges by its layer's clearance below, the largest
of the kit's spacings between that layer and a shape of another net. You may
therefore draw the fuse bank up to the keep-out edge on every layer below
Metal5, with wells, buried layer and devices on nets of its own,
thick-oxide devices included, and keep no margin of your own against the
block.

===========  =========  ==============================================================
layer        clearance  rule
===========  =========  ==============================================================
NWell        2.20 um    NBL.d, PWell between a foreign nBuLay and the block's NWell
nBuLay       3.20 um    NBL.c (the block draws none)
PWell:block  0.62 um    PWB.b, PWB.c (the block draws none)
ThickGateOx  0.86 um    TGO.e (the block draws none)
Activ        1.00 um    NBL.e, nBuLay to N+Activ
GatPoly      0.34 um    TGO.d, ThickGateOx to GatPoly over Activ
pSD          0.40 um    pSD.j1, pSD to an NFET gate inside ThickGateOx
Cont         0.20 um    Cnt.b1, Sal.e
Metal1       0.60 um    M1.f, next to a line wider than 10 um
Metal2-4     0.60 um    Mn.f, next to a line wider than 10 um
Via1-4       0.29 um    V1.b1, Vn.b1
===========  =========  ==============================================================

The cells' rows start 2.88 um (six sites) east of the keep-out and one row
(3.78 um) above it: the largest NWell overhang of a cell past its boundary,
0.30 um in the clock gate ``sg13g2_slgcp_1``, plus NBL.d's 2.20 um, rounded up.
Metal1 to Metal4 are blocked 0.42 um beside both edges, so routed metal keeps
at least 0.60 um. The floorplan document, section Keep-out clearance, gives
the derivation and every rule weighed. The layers check holds each filled
GDS to these clearances; the nearest shapes of each layout are in the
release 1.7 record of the keep-out clearance (run ``keepout-1.7``).

The kit's DRC has been run on each filled layout merged with a stand-in fuse
bank drawn by the project from a table (``tests/cases/fuse_bank_standin.csv``):
nBuLay, NWell, PWell, Activ, implants, GatPoly, contacts and Metal1 to Metal4
on nets of their own, up to both edges, as an isolated PWell, poly fuses with
their pads, a substrate tie and PFETs in NWell. It finds no marker within 30
um of the keep-out in any layout of releases 1.8 to 1.11 (``make
check-fuse-bank``, runs ``signoff-1.8-final``, ``signoff-1.9-final``,
``signoff-1.10-final`` and ``signoff-1.11``), and fails on release 1.6's GDS and on the stand-in's nBuLay
grown 0.5 um past the edge (runs ``fuse-bank-drc`` and ``fuse-bank-faults``).
The stand-in holds no ThickGateOx or PWell:block, so the rules between those
layers and the block are covered only by the clearance table above.

Above the keep-out the block draws:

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
for over 50 um (the kit's TM2.bR). With every strap taken as a supply point,
the sign-off measured a static drop of 1.10 mV (0.09%) in ``tical``,
1.70 mV in ``tical_narrow``, 1.12 mV in ``tical_160`` and 1.11 mV in
``tical_narrow_160`` (run ``signoff-1.11``). The drop through TopVia2 and along the straps between chip
feeds is in the derivation, not in these figures.


Metal fill
----------

Every layout carries its own fill and was timed with it. Metal1 to Metal5 and
TopMetal1 fill lie in the routed database and its DEF, and Activ and GatPoly
fill lie in the GDS alone. Each filled layer but GatPoly is marked over the
die with the kit's no-fill layer of that layer (datatype 23), so that chip
fill adds nothing there: Activ and Metal1 to Metal4 over the die less the
keep-out, Metal5 and TopMetal1 over the whole die. GatPoly is not marked,
because the kit allows no GatPoly:nofill area larger than 400 x 400 um (rule
GFil.i of the main DRC), so chip fill may add GatPoly fill over the block
where the kit's spacings leave room. TopMetal2 carries neither block shapes
nor marks.

You may still fill two places:

- The keep-out below Metal5 (Activ, GatPoly and Metal1 to Metal4), around
  the fuse bank and to the fuse bank's own rules, up to the keep-out edge.
  The block's fill keeps 1.0 um (Metal1 to Metal4), 1.5 um (Activ) and
  1.1 um (GatPoly) back from that edge, and its other shapes the clearances
  of section Keep-out.
- TopMetal2 over the whole die, except where the chip grid runs.

At the die edge every fill shape keeps its layer's largest fill-to-other
spacing (1.0 um on Metal1 to Metal5, 4.9 um on TopMetal1, 1.5 um on Activ and
1.1 um on GatPoly), so that a neighbour's shapes and the chip's wires to the
pins keep their spacing at an abutted edge.

The block meets every 800 um window rule and every global maximum of the
kit's density rules. Each global minimum over its own area is met but one,
which the chip's own fill must make up elsewhere: Metal3 in
``tical_narrow_160``, 34.83% (run ``signoff-1.11``, ``make
density-report``):

==========  =======  =========  ================  =============  ====================
layer       minimum  ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
==========  =======  =========  ================  =============  ====================
Activ       35%      35.3%      35.8%             35.3%          35.8%
GatPoly     15%      19.3%      18.3%             19.3%          18.2%
Metal1      35%      37.6%      37.3%             37.3%          37.3%
Metal2      35%      37.4%      36.0%             37.1%          35.7%
Metal3      35%      36.8%      35.6%             36.3%          34.8%
Metal4      35%      39.1%      38.6%             38.3%          37.6%
Metal5      35%      36.0%      36.6%             35.4%          35.6%
TopMetal1   25%      26.9%      26.9%             26.9%          26.9%
==========  =======  =========  ================  =============  ====================

Metal1 lost about half a point to the keep-back beside the critical Metal2
wires.

TopMetal2 is 0% in every layout and is left to the chip, so the sign-off's
own density option, whose deck also holds the block to the TopMetal2
minimum, is not set.

Near the critical nets the fill is kept further back where the density
rules allow it: from release 1.8 the Metal1 fill keeps 0.6 um from the
Metal2 wires of every net on a path within 0.65 ns of the layout's worst
setup slack without fill (specification, section Metal fill). The list of
those nets, with their layers, is handed off as ``tical_fill_nets.txt``.

A metal-only change must remove the fill, make its change and run the fill
stage again (``make grade-fill``), because the router's fill command neither
avoids earlier fill nor keeps to the keep-out. The stage does exactly that
and then adds the Activ and GatPoly fill and the marks to the new GDS. It
takes the released net list with the rewired nets added (``FILL_NET_LIST``),
so that the fill of the layers that the change leaves alone stays as
released.


Spare cells
-----------

Every layout holds groups of spare cells for a later metal-only change, each
group of 15 logic cells, a scan flip-flop among them, and five tie cells
(specification, section Spare cells). They are placed in each layout's own
flow after its ECO stage, on a grid over the standard-cell rows, so every
logic cell lies within 150 um of a group, and none stands in the keep-out, on
an SRAM or its halo, or in the channel east of the stage banks. No spare is
used in any layout.

=====================  ==============  ===============
level                  groups, cells   worst reach, um
=====================  ==============  ===============
``tical``              70, 1,400       144.2
``tical_narrow``       68, 1,360       143.3
``tical_160``          70, 1,400       147.4
``tical_narrow_160``   64, 1,280       147.6
=====================  ==============  ===============

The figures come from the spare check of the own checks in run
``signoff-1.11``.
``tical_spares.csv`` lists each spare with its place, and the netlists hold
the spares as cells whose inputs are tied low and whose outputs are open.
Every spare's name begins with ``spare_``. The spares add no pin to the
views. Their leakage is part of the models' ``cell_leakage_power``, and their
area lies inside the die, whose area the models give as before.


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
* ``clk`` in ``tical_func.sdc`` has the grade's period, every crossing and
  reset bound in both SDC files equals it, the scan input delays are half of
  it, no model's minimum ``clk`` period is longer than the grade's, and in the
  160 MHz grade no SDC or model holds the 140 MHz period.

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

``make handoff-compare`` then holds each level's abstract to release 1.4's
record (section Delivered views). The records are written by ``make
abstract-records RECORD_BUILD=FOLDER`` from a complete build of release 1.4
and are committed with the script that writes them. To see what changed in
the models and netlists as well, run ``scripts/compare_views.py --previous
OLD --current NEW --corners ...`` on two folders of views. It compares each
corner's model (area, leakage, pin capacitance and every arc's tables) and
the netlist's cells and connections, and lists changes in timing for you to
judge.


What is not checked
-------------------

The timing models are not compared with flat timing of a top that holds the
block. Their sessions print their own worst slack, which at the fast corner
reads up to 0.04 ns less hold slack than the sign-off, mainly because the
inputs switch without the driving cell. The sign-off's figures are the
block's.

The LEF is not compared with the GDS shape by shape, and no LVS is run on the
abstract. The antenna data of the pins are as the router computed them, and
no antenna check is run across the block's edge. The keep-out clearances
follow the kit's spacing rules between two shapes; no DRC of the block with a
fuse bank drawn against it was run. The timing and power with fill come
from the project's own extraction, which counts the fill as ground wiring,
because the sign-off's extraction leaves it out.
