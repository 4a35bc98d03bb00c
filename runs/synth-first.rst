First synthesis of the full RTL
===============================

This run sized the outline. It is the first synthesis with every unit in
place, at ``TONES`` = 16, from commit ``ba3c0b3``. The units were kept as
modules for this count only, so that their cells can be told apart. The flat
build that the flow uses gives 42,105 cells and 5,968 registers.

=============  ======  =========  ==========
unit           cells   registers  area, um2
=============  ======  =========  ==========
solver         13,191  1,893      196,464
readout        11,772  1,254      161,214
fft             8,614    997      121,372
peak            6,049  1,222      102,686
capture           738    317       19,234
regs              824    152       13,783
coef_out          549     65        8,298
ring_node         235     64        4,572
top                38      4      398,316
total          42,010  5,968      1,025,938
=============  ======  =========  ==========

The top holds the eight SRAMs (397,909 um2), the two reset synchronizers and
the wrappers. The standard cells take 628,029 um2 before scan, against the
plan's 600,000 um2 after scan. The swap to scan flip-flops adds about
14.5 um2 a register, which brings the cells to 715,316 um2.

The design has 31% more cells than the plan's 32,000, well inside the limit
of 64,000. The solver alone is a third of the logic.

Outcome
-------

The outline step sized the die at 1,808.64 x 1,130.22 um for 50.0%
utilization, 7% wider than the plan's 1,690 um. The capture and datapath
channels keep the plan's heights. The flat build estimated the clock as met
with 0.13 ns to spare.
