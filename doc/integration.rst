Integration notes
=================

The block ``tical`` is delivered to chip integration as a hard macro of
1,820.64 x 1,137.78 um with 203 signal pins on its edges and its supplies on
TopMetal1 straps. Its ports are those of the interface document, section
Ports, and its clocks and resets those of the specification, section Clocks
and resets. You build the views with ``make handoff``,
which takes about a minute on four threads (``FLOW_THREADS=4``) and ends with
the check described below.


Delivered views
---------------

``make handoff`` writes the views to ``build/handoff/``. They are made from
the layout of the ECO stage, which is the layout that the sign-off judges.
The target rebuilds neither the layout nor the sign-off run, so you run
``make signoff`` first, and ``make handoff`` stops if an input is missing.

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
==============================  ============================================================

The work files and the tools' logs stay in ``build/handoff_work/``.


Corners
-------

===================  =======  ===========  ========================================
corner               supply   temperature  use
===================  =======  ===========  ========================================
``slow_1p08V_125C``  1.08 V   125 C        setup, and the clock at 140 MHz
``typ_1p20V_25C``    1.20 V   25 C         IR drop and power
``fast_1p32V_m40C``  1.32 V   -40 C        hold
===================  =======  ===========  ========================================

Each Liberty file names its corner as its operating condition and as its
library (``tical_slow_1p08V_125C`` and so on). The kit characterizes the
SRAMs' fast corner at -55 C, and the fast model uses those views with the
standard cells at -40 C, as the sign-off does.


How the views are made
----------------------

The router writes the abstract from the final database. Each routing layer
that the block uses is closed over the whole die, from Metal1 to TopMetal1,
so you route across the block only on TopMetal2. The pins keep their exact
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

The netlist is proved equal to the RTL that synthesis read, with ``scan_en``
held at 0 and ``scan_out`` taken off both sides, because scan stitching
drives it after synthesis. The proof takes about half a minute.


Timing figures
--------------

The figures below are read from the models at the smallest input slew and
load. Setup and hold are against the rising edge of ``clk`` at its port. The
mean register arrivals are those that the sign-off measures.

========================================  =========  =========  =========
figure                                    slow       typical    fast
========================================  =========  =========  =========
timing arcs                               408        408        408
``clk`` tree delay in the model, ns       1.678      1.104      0.780
mean ``clk`` register arrival, ns         1.650      1.078      0.753
mean ``ring_clk`` arrival, ns             0.906      0.581      0.401
``smp_data[0]`` setup, ns                 -0.824     -0.567     -0.406
``smp_data[0]`` hold, ns                  1.095      0.737      0.524
``coef_data[0]`` clock to output, ns      2.277      1.443      0.981
========================================  =========  =========  =========

The clock latency inside the block is long, and you must plan the top's
clock for it. At the slow corner ``clk`` reaches the block's registers about
1.65 ns after its pin, so the block's inputs need 0.52 ns (fast) to 1.10 ns
(slow) of hold after the edge at the clock pin. The models carry
these delays as clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path``), so a top that reads them can balance its tree to
them.

The SRAM clock pins are clocked about 0.7 ns ahead of the block's registers
at the slow corner (0.66 to 0.73 ns measured on the routed layout) and about
0.3 ns ahead at the fast corner. This schedule is built into the block's
tree and covers the SRAMs' long input hold time. You must not balance it away
at the top, and no SRAM pin is reachable from a port without a register in
between.


Pins and supplies
-----------------

=====================================================================  =====  ======
pins                                                                   edge   layer
=====================================================================  =====  ======
``smp_data``, ``smp_valid``                                            west   Metal3
``coef_ready``, ``coef_valid``, ``coef_data``                          east   Metal3
``ring_in_*``, ``ring_out_*``                                          south  Metal2
clocks, resets, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``  north  Metal2
=====================================================================  =====  ======

Each signal pin is 0.2 um wide and reaches 0.8 um into the die, on a routing
track. The positions are those of the floorplan document, section Pins.

``VDD`` and ``VSS`` are block pins on the TopMetal1 straps. The straps are
2.2 um wide, run north to south at a 75.6 um pitch and alternate between
the two nets. You connect them from TopMetal2 through TopVia2. Nothing of the
block is drawn on TopMetal2. The block's own IR drop at the typical corner is
0.09%, with every TopMetal1 strap taken as a supply point, and the chip's grid
must keep its own drop within what is left of the 3% per rail.


Checking the views
------------------

``make check-handoff`` checks the views against the layout and reports each
item as it goes:

* every view exists and is not empty,
* the GDS top cell is ``tical`` and has the die's size,
* the LEF size equals the die, and its supply pins lie on TopMetal1 alone,
* the pins of the LEF, of each Liberty file and of the netlist equal the
  layout's ports, with the same directions,
* each Liberty file names its corner's operating condition with the corner's
  supply and temperature,
* each SPEF is of ``tical``, and the sign-off run that wrote them read the
  same DEF,
* both SDC files create ``clk`` and ``ring_clk``,
* the equivalence proof passed,
* the RTL that synthesis read equals the RTL of the checkout.

It fails on a missing or empty input. You point it at other views with
``HANDOFF_DIR=...`` and at another layout with ``HANDOFF_LAYOUT=...``.


What is not checked
-------------------

The timing models are not compared with flat timing of a top that holds the
block. Their sessions print their own worst slack, which at the fast corner
reads up to 0.03 ns less hold slack than the sign-off, mainly because the
inputs switch without the driving cell. The sign-off's figures are the
block's.

The LEF is not compared with the GDS shape by shape, and no LVS is run on the
abstract. The antenna data of the pins are as the router computed them, and
no antenna check is run across the block's edge. The narrow outline has no
views yet, because its layout has not been signed off.
