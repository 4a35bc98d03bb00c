Routing the full design
=======================

The first routed layout (run route-first, flow of commit ``60508e9`` on the
netlist of the run place-base) took the placed design through the clock
tree, repair at global routing, detailed routing, antenna repair and fill on
the first attempt. Global routing on Metal2 to Metal5, with the capacity
reserves of the routing layer script, left 227 gcell edges above the reduced
capacity but none above the real track count. The densest gcell, at
(835, 302) um in the readout's corner of the logic band, was at 90% of what
detailed routing can fill. Detailed routing ended with no violation, and
after antenna repair no net broke the antenna rules.

The first sign-off of this layout failed on one port. Setup repair before the
tree had removed the buffer behind ``ring_in_valid`` and wired the port to an
inverter and a flip-flop:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid

The step after the clock tree now puts a buffer back on every input that
drives anything but a buffer or delay cell, and keeps the port nets, so that
the repairs at global routing leave these buffers in place. The crossings
check also asked for the six crossings of the design to be listed, which the
sign-off configuration now does.

The second layout (run route-base) is the same flow on the netlist of the RTL
at commit ``497bc1c``. The scripted ECO found nothing to repair on it.

==========================  ============  ==========
figure                      route-first   route-base
==========================  ============  ==========
setup slack, slow, ns       +1.13         +0.71
hold slack, fast, ns        +0.06         +0.08
cells without fill          48,591        48,773
cell area, um2              775,184       779,192
utilization of free area    53.7%         54.0%
hold cells                  386           505
gcell edges over reserve    227           248
router violations           0             0
==========================  ============  ==========

``scan_en`` reaches its 6,015 flip-flops and 8 clock gates through a buffer
tree of its own, 5 to 14 levels deep, which the electrical repair builds to
the fanout limit of 8. Its latest path, to the FFT datapath's clock gate,
meets the mid-cycle budget by 1.61 ns at the slow corner.

Slacks are the flow's, with the extraction rules at nominal and the
derates of the constraints. The sign-off's own timing of route-base, with
12% more and less capacitance at the slow and fast corners, gives +0.61 ns
of setup slack at slow and +0.069 ns of hold slack at fast.
