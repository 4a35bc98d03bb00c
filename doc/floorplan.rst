Floorplan and power plan
========================

The block is a 1.6:1 rectangle, wider than tall, sized so that the
scan-inserted standard cells fill half of the free area. The eight SRAMs sit
on the west and east sides of a central band of logic, with their pin faces
turned to the channels that carry their traffic. A keep-out in the south-west
corner is left to the ADC trim fuse bank. The floorplan scripts find every
object by query and derive every position from the core outline, so the
narrow outline reuses them unchanged.

You build the floorplan with ``make floorplan`` and the placed design with
``make place``. ``make check-floorplan`` holds the placed design to the
figures below.


Outline
-------

The outline follows from the synthesized netlist, not from a fixed size. The
floorplan step sums the cell area with every flip-flop counted as its scan
twin, because the flip-flops are swapped right after the floorplan. The free
area is the core less the SRAMs and less the part of the keep-out that lies
inside the core. The step solves for the die width that makes the free area
twice the cell area at an aspect ratio of 1.6, then rounds the core up to
whole rows (3.78 um) and sites (0.48 um).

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

The figures are those of run signoff-final, the synthesis of the final RTL
at ``TONES`` = 16. The floorplan step prints them again at every run (``Outline:`` lines
in the floorplan log) and writes them to ``outline.tcl`` in the flow's
objects folder, which the later steps and the check read.


Keep-out
--------

The keep-out covers a fifth of the die width and a quarter of its height from
the south-west die corner, rounded out to whole sites and rows. It is sized
from the full outline and keeps its size and position when the east edge moves
in. Inside it there are no rows, a hard placement blockage, and routing
obstructions on Metal1 to Metal4. The core ring and the TopMetal1 straps cross
it, which the fuse bank allows above Metal4. No pin stands on its edges.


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
clocks, resets, scan                             north  Metal2  spread from 10% to 80% of the full outline's width
===============================================  =====  ======  ==========================================================

The sample bus therefore lands just above the keep-out. On the north edge the
order from west to east is ``ring_clk``, ``ring_rst_n``, ``scan_in[7]``,
``scan_out[7]``, ``scan_mode``, ``scan_en``, ``rst_n``, ``clk`` and then the
input and output of chains 0 to 6 side by side. Every pin sits on a routing
track. North, west and south positions are measured from the west and south
edges and from shares of the full outline, so they do not move in the narrow
outline, and the east pins keep their heights and order on the new edge.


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

The TopMetal1 straps meet the Metal1 rails through via stacks and are the
block's supply pins. Nothing is drawn on TopMetal2. The SRAMs bring their
supplies up as Metal4 stripes (``VDD!`` in the lower 38.8 um, ``VDDARRAY!``
from 45.5 um up, ``VSS!`` full height), and the Metal5 straps of each SRAM's
own grid cross them and reach up to the TopMetal1 straps. At a 16 um pitch at
least one VDD strap lands on the 18.9 um of ``VDDARRAY!`` stripes of a 64x64
macro in either orientation, which the check confirms for every SRAM.

Over the rows Metal5 carries no straps. They would run parallel to the Metal1
rails and reach none of them, and the grid generator could not connect the
rails under them, so Metal5 stays free for signals there. Signals route on
Metal2 to Metal5.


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


Narrow outline
--------------

The east edge moves in by a strip equal to 9% of the free area, taken over the
full core height. For the figures above that is 119.52 um, and utilization
rises to 54.7% of the remaining 1,313,923 um2. You build it as another flow
variant::

    make place FLOW_VARIANT=narrow FLOORPLAN_STRIP_SHARE=0.09

The outline step computes the full outline first, keeps the keep-out and the
pins measured from it, and then moves the east edge. The stage banks, window
SRAM and accumulator move west with the edge, the capture SRAMs stay. The
check compares the aspect ratio and the keep-out with the full outline.


Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed
DEF and the flow settings. It reports each check as it runs and fails if an
input is missing.

==================  ==========================================================================
check               rule
==================  ==========================================================================
aspect              full outline 1.6:1 within 1%
utilization         synthesized cells over free area within one point of 50% (at most 60% narrow)
density             placed cells over the area outside keep-out and halos, at most 65%
capture_channel     placed cells in the capture channel, at most 65%
keepout_*           size, no cell, no row, a placement blockage, obstructions on Metal1 to Metal4
pins                each port on its edge, the sample bus in the capture channel, ring pins
                    east of the keep-out, north pins west of 1450/1690 of the full width
macros              orientations as above, both channel heights, all SRAMs fixed, no overlap
sram_straps         a Metal5 VDD strap over every ``VDD!`` and ``VDDARRAY!`` pin
routing_layers      signals up to Metal5, supply on TopMetal1, nothing on TopMetal2
scan_flops          every register is a scan flip-flop
scan_chains         eight chains from ``scan_in`` to ``scan_out``, chain 7 only ``ring_clk``,
                    chains 0 to 6 only ``clk`` and within 10% of each other, no chain
                    ending on a synchronizer's first stage
==================  ==========================================================================
