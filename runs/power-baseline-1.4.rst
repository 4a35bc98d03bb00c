Power of release 1.4 over the workload window (run power-baseline-1.4)
======================================================================

Release 1.4's sign-off averaged power over the whole workload run, from time
zero. The run begins with the resets and the window loading through the
register ring, with the engine stopped, and those 44,041 ns are 14% of the run
at 140 MHz and 16% at 160 MHz. Release 1.5 measures power only over the
running section that the workload prints, from ``FIGURE workload_start_ns`` to
``FIGURE workload_end_ns``, and this run measures release 1.4's four layouts
again over that window, as the baseline of the power recovery.

How it was run
--------------

The layouts are those of the release 1.4 sign-off (run ``signoff-1.4``, a clean
``make signoff`` of commit ``3ae5195``, released at ``3b6288e``). In a clone of
``3b6288e`` with that build, ``signoff/tical.common.toml`` got the window in
its ``[power]`` table, as release 1.5 has it::

   [power]
   workload = "test=workload"
   from_ns = "workload_start_ns"
   to_ns = "workload_end_ns"

and each level was run with ``signoff run signoff/LEVEL.toml --only power -j 3
--out build/baseline15/LEVEL``. Each check passed (4 of 4 items) and noted
``activity is counted from 44041 to 305481 ns of the run's 305642`` (140 MHz)
or ``from 44041 to 272521 ns of the run's 272682`` (160 MHz). The window holds
36,606 cycles of ``clk`` at 140 MHz and 36,557 at 160 MHz.
``scripts/power_breakdown.py`` then split each run's ``power/instances.tsv``
by unit and class. Registers and clock gates carry their unit in their names,
a clock buffer takes the unit of the registers below it (the trunk above
several units is its own row), and a combinational cell the unit of the
registers that it feeds. Repair buffers are the cells that the router's repair
named (``rebuffer``, ``fanout``, ``load_slew``, ``hold``, ``input`` and the
like). Figures are at the typical corner, from a zero-delay simulation, so no
glitch power is counted.

Totals
------

======================  =========  ================  =============  ====================
mW                      ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
======================  =========  ================  =============  ====================
whole run (1.4 record)  37.6       37.3              42.0           42.0
window, total           43.269     42.966            49.200         49.255
window, SRAMs           19.089     19.091            21.831         21.822
window, logic           24.180     23.875            27.369         27.433
window, leakage         0.011      0.010             0.011          0.011
release 1.5 logic aim   21.762     21.488            24.632         24.690
======================  =========  ================  =============  ====================

The last row is 90% of each layout's logic power, the aim of release 1.5.

The SRAMs draw 19.09 mW at 140 MHz and 21.83 mW at 160 MHz over the window, a
ratio of 1.144 against a clock ratio of 1.143. The SRAMs do the same work per
block in both grades, so their power scales with the clock in operation. The
record of release 1.4 (run ``signoff-1.4``) said that the SRAMs' share did not
scale with the clock. That held only for the whole-run average, in which the
reset and the window loading, paced by the ring clock and just as long in both
grades, dilute the running section, and the sentence is corrected there.

By unit and class
-----------------

Logic power over the window, mW, of the wide layouts. The narrow layouts are
within 0.2 mW of these in every row.

``tical`` (140 MHz):

===========  =====  =========  =====  ======  ======
unit         clock  registers  comb.  repair  total
===========  =====  =========  =====  ======  ======
capture      0.118  0.787      0.035  0.196   1.136
fft          2.101  8.056      3.069  0.775   14.001
peak         0.318  1.028      0.045  0.015   1.406
readout      0.452  1.350      0.422  0.150   2.374
solver       0.346  0.979      0.041  0.027   1.393
coef_out     0.260  0.366      0.000  0.000   0.626
regs         0.309  0.942      0.002  0.002   1.255
ring_node    0.146  0.149      0.020  0.027   0.341
clock trunk  1.275  0.000      0.000  0.000   1.275
rest         0.020  0.018      0.002  0.213   0.252
all          5.466  13.674     3.636  1.404   24.180
===========  =====  =========  =====  ======  ======

``tical_160``:

===========  =====  =========  =====  ======  ======
unit         clock  registers  comb.  repair  total
===========  =====  =========  =====  ======  ======
capture      0.147  0.899      0.044  0.276   1.366
fft          2.154  9.237      3.588  0.754   15.732
peak         0.351  1.177      0.053  0.016   1.597
readout      0.500  1.555      0.482  0.194   2.731
solver       0.339  1.117      0.051  0.025   1.532
coef_out     0.241  0.421      0.000  0.000   0.662
regs         0.381  1.080      0.002  0.003   1.465
ring_node    0.105  0.150      0.012  0.022   0.290
clock trunk  1.591  0.000      0.000  0.000   1.591
rest         0.008  0.020      0.004  0.235   0.267
all          5.954  15.655     4.235  1.524   27.369
===========  =====  =========  =====  ======  ======

Registers take 57% of the logic power and the clock network 23%. The FFT is
58% of the logic, and its datapath gate is open in 99.2% of the window,
because blocks run back to back.

Gates, tree and holding registers
---------------------------------

The eight gates of release 1.4, open share over the window (the same in both
grades; open cycles are the share times 36,606 or 36,557):

=================================  ==========
gate                               open share
=================================  ==========
``u_fft.u_datapath_gate``          0.992
``u_fft.u_read_gate_0``, ``_1``    0.428, 0.433
``u_capture.u_gate``               0.140
``u_peak.u_clock_gate``            0.120
``u_readout.u_clock_gate``         0.118
``u_readout.u_port_clock_gate``    0.204
``u_solver.u_clock_gate``          0.086
=================================  ==========

The clock tree of ``clk`` reaches 5,988 sinks through 1,063 buffers and
inverters in ``tical`` (7 to 14 levels) and 1,116 in ``tical_160`` (6 to 11
levels), with the 8 gates. Its leaves are mostly ``sg13g2_inv_4`` (765 in
``tical_160``, 1.31 mW), but 64 ``sg13g2_buf_8`` leaves draw 1.20 mW and 22
``sg13g2_buf_16`` in the tree 0.84 mW. The tree builder reported a latency of
0.83 to 1.55 ns, the SRAM clock pins being the early end.

Registers on the free clock whose output changes in under 5% of the cycles
(``tical_160``): 155 in the register file (1.06 mW), 65 coefficient registers
(0.42 mW), 134 in the FFT (0.90 mW, of which 16 window write data, 9 window
address and 24 stage numbers in flight, the rest control), 28 in the readout,
16 in the peak search and 13 in the capture unit, all control. At 140 MHz the
same registers draw 0.93, 0.37 and 0.78 mW.

Repair buffers in ``tical_160``: 3,958 ``rebuffer`` cells of setup repair
(0.95 mW), 451 ``fanout`` and 646 ``load_slew`` buffers (0.19 mW), 359 hold
buffers (0.21 mW) and 110 input buffers (0.14 mW). ``tical`` has 3,988
``rebuffer`` cells (0.92 mW) and 420 hold buffers (0.13 mW).

SRAM inputs over the window (both grades):

===============  ===============  =====================  ==================
SRAM             accesses/cycle   address toggles/cycle  data toggles/cycle
===============  ===============  =====================  ==================
stage banks      0.915            1.92 to 1.94           8.74 to 9.02
capture, each    0.140            0.70                   3.14 to 3.17
window           0.112            7.02                   0
accumulator      0.042            0.26                   0.97 to 1.00
===============  ===============  =====================  ==================

The window SRAM's address register follows the stage counter in every cycle,
so its address switches about seven bits a cycle while the SRAM is enabled in
one cycle in nine. The capture SRAMs' write words follow the sample bus
through the 256 read cycles of stage 1, in which no word is written.

What it decided
---------------

The logic, not the SRAMs, is where release 1.4 spends power that the function
does not need: registers that hold on the free clock (register file,
coefficient port, window port, stage numbers), the capture write side during
reads, the clock tree's large buffers and about 4,000 setup repair buffers.
The measures of release 1.5 and their savings are in run ``power-1.5``.
