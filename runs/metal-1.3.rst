Metal-only change of release 1.3
================================

Release 1.3 clears the ring node's copy of the main reset with
``main_rst_n`` (design review, V13-1). In both released layouts the change is
made on the spare AND2 of one group, in the metal and via layers alone. Run
``metal-1.3`` is the metal step of ``make signoff`` in run ``signoff-1.3``, a
clean clone of commit ``fbaaee7``. It rebuilt release 1.0, patched it to
release 1.1, added the spares of release 1.2, found each final DEF of release
1.2 equal to the released one, and then made the change::

    metal: tical final DEF equals release 1.2 (MD5 20fc0e7779424d893645b5a9ba48830e)
    metal_eco: clears of the flip-flops on net15504, D on net9753
    metal_eco: group spare_g31, 89.1 um from the flip-flops' midpoint, gate spare_g31_and2_1
    metal_eco: copy of net15504 for A: net11637, 6.7 um, 25 nets in the tree
    metal_eco: copy of net9753 for B: net16538, 43.6 um, 263 nets in the tree
    metal_eco: nets_changed net11637 net15504 net16538 spare_g31_tie_3 spare_g31_tie_4 u_ring_node.main_sync_rst_n
    metal_eco: nets_trimmed_above_Metal3 net15504 spare_g31_tie_3
    metal_eco: wiring faults 0

    metal: tical_narrow final DEF equals release 1.2 (MD5 ba66acb52309a1bb9692f56203d363cf)
    metal_eco: clears of the flip-flops on net11812 net11816, D on net15695
    metal_eco: group spare_g30, 65.6 um from the flip-flops' midpoint, gate spare_g30_and2_1
    metal_eco: copy of net11816 for A: net11812, 83.2 um, 9 nets in the tree
    metal_eco: copy of net15695 for B: net15695, 24.2 um, 231 nets in the tree
    metal_eco: nets_changed net11812 net11816 net15695 spare_g30_tie_3 spare_g30_tie_4 u_ring_node.main_sync_rst_n
    metal_eco: nets_trimmed_above_Metal3 net11816 spare_g30_tie_3
    metal_eco: wiring faults 0

The start check was seen to stop the step (run ``metal-start-fault``, in a
development build of the same files): once with the recorded MD5 replaced by
zeros, and once on a copy of the wide DEF with one comment line added::

    metal: FAIL tical final DEF of release 1.2 has MD5 20fc0e7779424d893645b5a9ba48830e, the release has 00000000000000000000000000000000
    metal: FAIL tical final DEF of release 1.2 has MD5 68989e9c4c2d9d49f982d57e4c2c1908, the release has 20fc0e7779424d893645b5a9ba48830e

The RTL check stops the step when ``rtl/`` differs from release 1.2's RTL with
``eco/ring_reset.patch`` applied, seen with one comment line added to
``rtl/tical_sync.sv`` (run ``metal-rtl-fault``)::

    metal: FAIL rtl/ differs from release 1.2's RTL with the patches of release 1.3

The change
----------

In both layouts the two flip-flops of ``u_ring_node.u_main_reset_sync`` lie
near the ring node, and the group nearest to their midpoint is complete.
The AND2 takes the ring domain's reset on A and ``main_rst_n`` on B, and
drives both clear pins on the new net ``u_ring_node.main_sync_rst_n``. Every
net of a reset's buffer tree carries that reset, so each input takes the copy
nearest to it among the nets whose wires keep to Metal1 to Metal3. In the
wide layout the clears' own net reaches up to Metal5, so A takes a copy 6.7 um
away; in the narrow layout the two clears hang on two copies, and A takes the
one whose wires keep to Metal3. No buffer of the group was needed: the new
net is 90 um (wide) and 111 um (narrow) of wire with two loads, and the
removal check of the ring-domain leg gained slack (below).

No cell was added, removed, moved or resized. The two tie nets lost the
gate's inputs and kept their other loads.

Layers
~~~~~~

The cells' pins are on Metal1, so Via1 changes in any case. Metal2 and Metal3
run across each other and reach every pin between them, so the plan holds the
new wire to them and keeps Metal4 and above. The router's own per-net layer
range does that for each changed net whose old wires keep to Metal3. A net
whose old wires reach higher would be routed anew under such a range, and its
upper wires would be lost, so those nets (the clears' own net in the wide
layout, the first clear's net in the narrow one, and tie net 3 of each group)
only lose pins and are trimmed by the router. Their removed stubs on Metal4
(tie net 3's Via3 jumper to the gate's A pin, and in the wide layout the
branch of the ring reset to the two clears) make Via3 and Metal4 change too.

Two first tries decided this, on the same start in a development build (runs
``metal-1.3-first-held``, ``metal-1.3-first-free``):

* Every changed net held to Metal2 and Metal3: the router routed the three
  nets that reached Metal4 or Metal5 anew, so their Metal4, Via4 and Metal5
  wires were removed and Via4 and Metal5 changed as well.
* Only the new net held: the router kept the old wires but joined the gate's
  inputs through new Metal4 and, in the narrow layout, Metal5 wire.

Wire of the changed nets, in um, before and after (the step's own count, in
the centre lines of the routes):

===============================  ===================================  ===================================
net                              ``tical``                            ``tical_narrow``
===============================  ===================================  ===================================
ring reset, gate's input A       Metal2 26.94 > 26.94,                Metal2 37.44 > 64.32,
                                 Metal3 29.28 > 33.12                 Metal3 31.62 > 76.20
ring reset, clears' net          Metal2 10.50 > 7.98,                 Metal2 16.41 > 17.36,
(kept above Metal3)              Metal3 16.80 > 14.88,                Metal3 10.56 > 10.56,
                                 Metal4 259.50 > 262.02,              Metal4 423.84 > 423.84,
                                 Metal5 16.80 > 16.80                 Metal5 2.40 > 2.40
``main_rst_n``, input B          Metal2 43.32 > 77.76,                Metal2 38.28 > 53.88,
                                 Metal3 32.64 > 40.32                 Metal3 27.36 > 34.56
tie net 3                        Metal2 21.75 > 20.43,                Metal2 9.21 > 33.31,
                                 Metal3 34.98 > 35.04,                Metal3 35.88 > 26.34,
                                 Metal4 6.72 > 0                      Metal4 18.90 > 0
tie net 4                        Metal2 33.36 > 25.80,                Metal2 26.28 > 22.44,
                                 Metal3 27.36 > 21.12                 Metal3 33.06 > 17.22
``u_ring_node.main_sync_rst_n``  Metal2 30.04, Metal3 60.48           Metal2 57.27, Metal3 53.76
===============================  ===================================  ===================================

In the narrow layout the router rerouted tie net 3 within its group when the
Via3 jumper went, which is why its Metal2 grew. The sign-off's frozen check
counts 6 nets routed again in each layout.

Masks
~~~~~

``check-masks`` compared each release 1.3 GDS with the release 1.2 GDS layer
by layer (run ``signoff-1.3``)::

    check_masks: changed layers (6): Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0
    check_masks: PASS 33 layers compared, 6 metal layers changed, no base layer changed
    check_masks: changed layers (6): Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0
    check_masks: PASS 34 layers compared, 6 metal layers changed, no base layer changed

Metal1 keeps its geometry in the GDS, because the Metal1 cover of each new
Via1 lies inside the cell pin that it lands on. The frozen check counts wires
and vias by layer from the DEF, where a Via1 has a Metal1 side, so the sign-off
configurations list as unchanged only the layers from Via4 up. Listing Metal1
too failed the frozen check, as expected (run ``metal-1.3-frozen-metal1``)::

    fail layer/Metal1: 3 changes: net11637 (Via1_XY new at 474.24 573.72), spare_g31_tie_3 (Via1_YY gone from 474.24 573.875), u_ring_node.main_sync_rst_n (Via1_XY new at 475.68 572.005)

Timing
------

The flow's own timing (typical extraction) read the same worst slack before
and after in both layouts. The sign-off's figures:

=====================================  =================  =================  =================  =================
figure                                 ``tical`` 1.2      ``tical`` 1.3      narrow 1.2         narrow 1.3
=====================================  =================  =================  =================  =================
setup, slow, ns                        +0.898946          +0.898946          +0.720919          +0.720919
hold, fast, ns                         +0.043049          +0.043049          +0.061873          +0.061873
=====================================  =================  =================  =================  =================

The worst setup and hold paths are those of release 1.2, since none of them
runs through a changed net (``runs/excerpts/signoff-1.3-tical.rst`` and
``-tical_narrow.rst``).

The new path crosses from ``clk`` to ``ring_clk``: from
``u_main_reset.released`` through the AND2 to both clear pins. Its recovery
is bounded by the crossings' ``set_max_delay`` of one ``clk`` period, and
removal is not checked, as for every path between the two clocks. The ring
domain's leg, from ``u_ring_reset.released``, is timed within ``ring_clk``
with recovery and removal. From the sign-off's timing of mode ``func``
(``sta.tsv``, slack in ns):

=========================================  ==========  ==========  ==========  ==========
path to both clears, slack in ns           wide 1.2    wide 1.3    narrow 1.2  narrow 1.3
=========================================  ==========  ==========  ==========  ==========
``main_rst_n`` leg, recovery, slow          none        +3.523      none        +4.485
``main_rst_n`` leg, recovery, fast          none        +5.703      none        +6.115
ring leg, recovery, slow                    +18.103     +17.330     +18.239     +17.886
ring leg, removal, slow                     +1.384      +2.087      +0.897      +1.607
ring leg, removal, fast                     +0.514      +0.785      +0.323      +0.591
=========================================  ==========  ==========  ==========  ==========

The figure is the worse of the two flip-flops, and release 1.2's comes from
run ``signoff-1.2``. The AND2 adds delay to the ring leg, so its recovery
lost up to 0.77 ns of its 18 ns and its removal gained 0.27 to 0.71 ns. No
buffer was needed for hold. The ``main_rst_n`` leg is new, and its recovery meets the
7.142 ns bound with 3.5 ns to spare at the slow corner.

DRC, LVS, IR drop
-----------------

Both sign-offs of run ``signoff-1.3`` passed DRC with 0 markers and LVS
clean, with the SRAMs as black boxes as before, and the antenna check passed,
so the router's metal bridges left no violation and no diode was added. The
static IR drop is 0.09% (1.06 mV) in the wide layout and 0.07% (0.84 mV) in
the narrow one, as in release 1.2, against the 3% limit. The own checks of
both layouts passed, the scan shift through all eight chains and the
four-state reset check among them. The reset check now holds ``rst_n`` low
alone and reads both flip-flops of the ring node's copy as 0, which fails on
the release 1.2 netlists (runs xprop-1.3-release-1.2 and xprop-1.3 in
``runs/spare-check-1.3.rst``).

What was not checked
--------------------

The change was routed in one pass of the router, and no other spare or
buffer was tried. The reach left for later changes is in the spare-cell
check's record (``runs/spare-check-1.3.rst``) and the specification, section
Spare cells.
