Own checks
==========

Five scripts check what the sign-off command does not measure: a scan shift
through every chain, the control outputs after reset in a four-state
simulation, the clock tree with utilization and density, the layers,
keep-out and pins of the GDS, and the spare cells. You run them all, with
the floorplan check, with ``make own-checks``, or
one at a time with the targets below. Each target reads its input from a
variable whose default is the final layout in
``build/flow/results/ihp-sg13g2/tical/base``, so you can point it at a placed
design or at another variant. Every script prints each step as it runs, exits
with 1 when a check fails and with 2 when an input is missing, and fails on a
line or section that it cannot read.

==================  ==========================  ==================================  ============================
target              variables                   default input                       script
==================  ==========================  ==================================  ============================
check-scan-shift    SCAN_NETLIST, SCAN_CHAINS   ``6_final.v``, ``scan_chains.txt``  ``scripts/scan_shift.py``
check-xprop         XPROP_NETLIST               the RTL and ``6_final.v``           ``scripts/xprop.py``
check-clocks        CLOCK_LAYOUT                ``6_final.def``, ``6_final.spef``   ``scripts/check_clocks.tcl``
check-layers        LAYER_GDS, LAYER_DEF        ``6_final.gds``, ``6_final.def``    ``scripts/check_layers.py``
check-spares        SPARE_DEF                   ``6_final.def``                     ``scripts/check_spares.py``
==================  ==========================  ==================================  ============================

Release 1.2 added ``check-spares`` (run spare-check), and the default inputs
are now the spare-cell layouts. Its scan-shift check leaves out the spare
flip-flops, which no chain holds until a metal-only change uses them: a
flip-flop is left out only when its name carries the spare prefix and its
clock is on a tie cell. Runs scan-shift-spare-clocked and
scan-shift-spare-renamed saw the check fail on the wide netlist of the spare
step with the clock of ``spare_g07_sdfrbpq_1`` moved to ``clk``, and with
that flip-flop renamed to ``extra_g07_sdfrbpq_1``, each with::

    scan_shift: 69 spare flip-flops with a tied clock left out
    scan_shift: FAIL the chains hold 6046 of 6047 scan flip-flops

The constraints set no slew limit on clock paths
(``set_max_transition -clock_path``), so there is no clock slew check.

The figures below are those of the routed layout of run route-base.


Scan shift
----------

The script follows each chain back from its ``scan_out`` port through buffers
and inverters to ``scan_in`` in the netlist, compares the order with the
stitching report, and checks that every clock gate takes its test enable from
``scan_en``. It then ties the functional enable of each clock gate low in a
copy of the netlist, so that only ``scan_en`` can open the gates, and shifts a
random pattern into all eight chains at once. Both clocks run at 25 MHz,
``scan_mode`` and ``scan_en`` are 1 and both resets are released. Every
``scan_out`` must stay unknown for exactly its chain length and then repeat
its ``scan_in``.

=====  ==========  ===========  ==============  ======
chain  clock       flip-flops   bits compared   result
=====  ==========  ===========  ==============  ======
0      clk         849          257             pass
1 - 6  clk         850 each     256 each        pass
7      ring_clk    66           1,040           pass
=====  ==========  ===========  ==============  ======

All 8 clock gates take their test enable from ``scan_en`` through the
enable's buffer tree.


Unknown state after reset
-------------------------

The bench starts the design with every register, SRAM word and input
unknown, asserts both resets for 80 ns and releases them. It then runs
1,000 idle cycles, followed by 6,000 cycles of samples in bursts and 30
register frames, among them writes, reads and a frame for another node.
The data inputs are unknown whenever their valid is low. From the release
on, ``coef_valid`` and ``ring_out_valid`` must be 0 or 1 at every falling edge
of their clock, and ``coef_data`` and ``ring_out_data`` must be known whenever
their valid is high. The read of ``ID`` must return 0x7C, which shows that
the frames reached the main domain.

=======  ===========  ================  ==========  ==========  ======
design   clk samples  ring_clk samples  ring bytes  coef words  result
=======  ===========  ================  ==========  ==========  ======
RTL      7,199        2,571             120         0           pass
netlist  7,199        2,571             120         0           pass
=======  ===========  ================  ==========  ==========  ======

Both resets are asserted before the first clock edge. With clock edges on an
unknown state before reset, the readout's assertion on ``list_valid`` fires
on unknown operands, which a real start never has.


Clock tree and placement
------------------------

The script follows every register and SRAM clock pin back to its port,
counting the buffers on the way, and fails where a sink reaches its port
without a buffer. It reads the arrival time at every sink at the slow and the
fast corner, with the extracted parasitics where the layout has a SPEF beside
it, and writes them to ``build/checks/clocks/sinks_CORNER.txt``. The tool's
own skew report is printed beside them. It adds the setup uncertainty and
takes the clock gates' clock pins and the early SRAM clock pins as endpoints,
so its figure is larger than the spread between registers.

================================  ============  ============  ============  ============
figure                            clk, slow     clk, fast     ring, slow    ring, fast
================================  ============  ============  ============  ============
sinks                             5,957         5,957         66            66
buffer levels                     9 to 15       9 to 15       7             7
register insertion delay, ns      1.673-1.834   0.721-0.799   0.682-0.720   0.315-0.339
mean, ns                          1.733         0.765         0.712         0.335
register spread, ns               0.161         0.078         0.038         0.025
SRAM clock lead on the mean, ns   0.653-0.759   0.287-0.326
tool's setup skew, ns             1.18          0.62          0.24          0.22
================================  ============  ============  ============  ============

The worst pair in the tool's setup skew at the slow corner is
``u_fft.spectrum_done`` (1.77 ns) against the readout's clock gate
(0.77 ns), which is a clock gating check, not a register pair.

Utilization counts the logic cells, without fill, decap and antenna cells,
over the core less the SRAMs and the keep-out. Density counts the same cells
over the rows left free of placement blockages.

=========================  ===========  ========
layout                     utilization  density
=========================  ===========  ========
placed, before the tree    52.2%        58.4%
clock tree database        53.8%        60.2%
routed                     54.0%        60.3%
=========================  ===========  ========

On the clock tree database the same check, read by the flow's own
executable with its placement estimate, gives a ``clk`` spread of 0.064 ns at
slow and 0.106 ns at fast, and an SRAM lead of 0.703 to 0.765 ns at slow.


Layers and pins
---------------

The script reads the GDS and the DEF of the same layout. The keep-out is the
DEF's placement blockage at the south-west corner, which must cover a fifth of
the die width by a quarter of its height.

===============  ==============================================================  ======
check            finding on the routed GDS                                       result
===============  ==============================================================  ======
keep-out size    362.88 x 283.50 um, exactly the required size                   pass
TopMetal2        no shape on TopMetal2 or TopVia2 in any cell                    pass
TopMetal1        6,448 shapes, all inside the DEF's VDD and VSS shapes           pass
signal layers    395,983 signal wires of the DEF, all on Metal1 to Metal5        pass
keep-out cells   no cell inside, measured by each cell's boundary layer          pass
keep-out wiring  no Metal1 to Metal4 and no Via1 to Via4 inside                  pass
pins             203 of 203 ports labelled, each on its edge, the ``smp_`` pins  pass
                 above the keep-out and the ring pins east of it
===============  ==============================================================  ======

Fill cells reach 0.24 um past their boundary with their well shapes, so a
cell's bounding box would overlap the keep-out beside the rows that end at
its edge. The check therefore measures cells by their boundary layer.

Before the routed GDS existed, the check was developed on a GDS that KLayout
streamed from the placed DEF with the platform's layer map, where it passed
as well.


Demonstrated failures
---------------------

Each check was run once on a bad input, made as a copy in
``build/checks/demo``.

==============  ================================================  ===============================================================
check           bad input                                         outcome
==============  ================================================  ===============================================================
scan shift      netlist with the test enable of the capture       exit 1: the gate is reported, and chains 0 to 2 return unknown
                registers' clock gate tied to 0                   bits (257, 256 and 256 wrong)
scan shift      stitching report with one line removed            exit 1: chain 0 order differs, 849 against 848 flip-flops
unknown state   netlist with the reset pin of the ``coef_valid``  exit 1: ``coef_valid`` unknown at all 7,199 samples, and two
                register tied high                                posted STATUS reads return unknown data
clock tree      placed DEF, before the tree                       exit 1: both clocks drive every sink straight from the port
layers          routed GDS with a TopMetal2 square, a             exit 1: the four checks concerned fail, the other 12 pass
                TopMetal1 stub, a Metal3 box in the keep-out
                and ``smp_valid`` moved to the south edge
pin comparison  the narrow final DEF with ``ring_in_data[3]``       exit 1: ``ring_in_data[3]`` moved, 1 difference
                moved one track (0.48 um) east
every check     a missing input file                              exit 2, naming the file
==============  ================================================  ===============================================================


Both outlines
-------------

Since the outline change, ``make own-checks`` runs every check on each
outline's final layout (``OUTLINE=tical`` and ``OUTLINE=tical_narrow``), adds
the floorplan check of each placed layout, and ends with the pin comparison
of the two final DEFs (``scripts/compare_pins.py``). In run signoff-both all
five checks passed on each outline and the comparison passed. The scan
shift check of the narrow outline uses the wide flow's chain report, since
the narrow layout keeps the wide chains.


Not covered
-----------

The scan check shifts only. It has no capture cycle, so it does not show
what the clock gates do with ``scan_en`` at 0. The unknown-state run never
starts the engine, because the window is not loaded completely, so no
coefficient word is sent and ``coef_data`` is never checked while valid.
Pin layers and positions along an edge are held by the floorplan check, not
by the layer check.
