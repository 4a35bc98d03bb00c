Clock tree and the early SRAM clocks
====================================

The constraints model the early SRAM clock as a latency of -0.7 ns on each
SRAM clock pin until the tree is built. The first tree, built with the
flow's stock settings, left that latency on the pins and timed them as ideal
clocks, so the SRAMs were in fact clocked with their neighbours and the
slack at their pins read too good. Its latency ran from 0.74 to 1.62 ns, and
setup met by 0.92 ns with 25 hold buffers.

Three trees were then built on the same placed design (netlist of commit
``7f47860``), each with leaf clusters of at most 8 sinks. In two of them the
tree builder turned the pin latency into tree delay, so that the SRAM clock
pins are reached earlier than the registers. Figures are at the slow corner
with placement parasitics, after the constraints were read again and timing
was repaired with 0.1 ns of hold margin.

==================  =========  ============  ========  ==========  =========  ======  =====
run                 buffer     early SRAM    tree      registers,  SRAMs,     setup,  hold
                    distance   clock built   depth     ns          ns         ns      cells
==================  =========  ============  ========  ==========  =========  ======  =====
cts-distance        100 um     yes           23 to 34  2.91-2.96   2.21-2.23  +1.08   378
cts-no-schedule     100 um     no            17 to 31  2.23-2.31   1.39-2.12  +0.87   428
cts-base            none       yes           6 to 13   1.49-1.58   0.78-0.84  +1.09   321
==================  =========  ============  ========  ==========  =========  ======  =====

The buffer distance was raised to 151.2 um by the tree builder and made the
tree two to three times as deep, with 2.9 ns of insertion delay in place of
1.5 ns. Without the schedule the SRAM pins were spread over 0.73 ns by their
distance from the root, in no useful order. The adopted tree (cts-base)
reaches the SRAM clock pins 0.70 to 0.75 ns ahead of the registers' mean
arrival, inside the 0.6 to 0.8 ns that the design review asks for, and keeps
the registers of ``clk`` within 0.09 ns of each other. No hold cell is needed
at any SRAM input.

After routing and extraction the same settings give these trees:

=====================================  ===========  ==========
figure, slow corner                    route-first  route-base
=====================================  ===========  ==========
``clk`` registers, mean, ns            1.40         1.73
``clk`` registers, range, ns           1.37-1.48    1.67-1.84
SRAM clock pins, ns                    0.68-0.73    0.97-1.08
SRAMs ahead of the mean, ns            0.68-0.73    0.65-0.76
``ring_clk`` registers, mean, ns       0.79         0.71
hold cells                             386          505
=====================================  ===========  ==========

The hold cells are repaired to the 0.1 ns margin at both corners. In
route-first they end on 104 data inputs and 27 scan inputs of flip-flops,
and the others drive further hold cells. The sign-off of route-base reads
1.76 ns of clock latency and 0.18 ns of skew.
