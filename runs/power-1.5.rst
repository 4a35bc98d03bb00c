Power of release 1.5 against release 1.4 (run power-1.5)
========================================================

Release 1.5 meets its power aim in all four layouts. Over the workload's
running section, each layout's logic power (the total less the eight SRAMs) is
12.2% to 15.3% below release 1.4's, and its SRAM power and total are lower
too. The figures are those of the release sign-off (run ``signoff-1.5``, a
clean ``make signoff`` of commit ``f70e8d0``), at the typical corner, from a
zero-delay simulation with no glitch power, and ``scripts/power_breakdown.py``
split each level's ``power/instances.tsv`` as in run ``power-baseline-1.4``.
``scripts/power_compare.py`` printed the tables below from the two sets of
breakdowns and the two releases' sign-off reports.

Totals, slack and cells
-----------------------

=====================  =========  ================  =============  ====================
figure                 ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
=====================  =========  ================  =============  ====================
total, mW 1.4          43.269     42.966            49.200         49.255
total, mW 1.5          40.205     39.330            45.616         44.904
SRAMs, mW 1.4          19.089     19.091            21.831         21.822
SRAMs, mW 1.5          18.978     18.973            21.679         21.680
logic, mW 1.4          24.180     23.875            27.369         27.433
logic, mW 1.5          21.227     20.357            23.938         23.223
leakage, mW 1.4        0.011      0.010             0.011          0.011
leakage, mW 1.5        0.011      0.010             0.011          0.011
logic against 1.4      -12.2%     -14.7%            -12.5%         -15.3%
setup slack, ns 1.4    +0.899     +0.721            +0.425         +0.327
setup slack, ns 1.5    +0.880     +0.040            +0.609         +0.610
hold slack, ns 1.4     +0.043     +0.062            +0.060         +0.056
hold slack, ns 1.5     +0.061     +0.043            +0.080         +0.047
placed cells 1.4       51,097     50,854            50,947         51,488
placed cells 1.5       50,176     50,268            51,382         51,423
synthesized cells 1.4  42,422     42,422            43,284         43,284
synthesized cells 1.5  42,537     42,537            43,318         43,318
=====================  =========  ================  =============  ====================

The aim was 90% of release 1.4's logic power: 21.762, 21.488, 24.632 and
24.690 mW. Leakage stayed at 10 to 11 uW. The six new gates are six cells, and the
layouts hold about as many cells as before. The setup slack of ``tical_narrow`` fell from +0.721 to +0.040 ns,
with the worst path in the readout's inverse DFT (``u_readout.data_a[3]`` to
``u_readout.u_inverse_dft.even_sum[1][35]``). Both registers sit behind the
readout's gate, and in the inverter tree of that layout (see below) the
capture register's clock arrives 0.16 ns before the launch register's. It meets sign-off but keeps less in hand than the
other three layouts.

By class and unit
-----------------

==============  ================  ================  ================  ====================
class, mW       ``tical``         ``tical_narrow``  ``tical_160``     ``tical_narrow_160``
==============  ================  ================  ================  ====================
clock network   5.466 to 4.555    5.252 to 3.894    5.954 to 4.875    6.047 to 4.154
registers       13.674 to 11.576  13.625 to 11.615  15.655 to 13.298  15.646 to 13.218
combinational   3.636 to 3.611    3.655 to 3.567    4.235 to 4.223    4.294 to 4.312
repair buffers  1.404 to 1.485    1.343 to 1.282    1.524 to 1.542    1.447 to 1.540
==============  ================  ================  ================  ====================

===========  ================  ================  ================  ====================
unit, mW     ``tical``         ``tical_narrow``  ``tical_160``     ``tical_narrow_160``
===========  ================  ================  ================  ====================
capture      1.136 to 0.854    1.131 to 0.817    1.366 to 1.011    1.290 to 1.061
fft          14.001 to 13.352  13.905 to 12.975  15.732 to 15.340  15.931 to 14.711
peak         1.406 to 1.443    1.410 to 1.387    1.597 to 1.597    1.606 to 1.557
readout      2.374 to 2.451    2.389 to 2.302    2.731 to 2.671    2.694 to 2.703
solver       1.393 to 1.406    1.352 to 1.329    1.532 to 1.535    1.578 to 1.532
coef_out     0.626 to 0.015    0.550 to 0.034    0.662 to 0.024    0.642 to 0.017
regs         1.255 to 0.097    1.228 to 0.106    1.465 to 0.143    1.359 to 0.169
ring_node    0.341 to 0.338    0.309 to 0.283    0.290 to 0.321    0.302 to 0.285
clock trunk  1.275 to 0.949    1.190 to 0.914    1.591 to 0.889    1.629 to 0.868
===========  ================  ================  ================  ====================

Registers lost 2.0 to 2.4 mW and the clock network 0.9 to 1.9 mW in every
layout. The register file and the coefficient port now draw almost nothing,
the capture unit 0.3 mW less, and the FFT 0.4 to 1.2 mW less through its
window and stage registers and its part of the tree. The repair buffers, the
combinational logic and the gated units (peak search, readout, solver) moved
by less than 0.1 mW, which is the spread between two builds of the same RTL.

Each measure
------------

==================  ============  ============  ============  ============
measure             expected 140  measured 140  expected 160  measured 160
==================  ============  ============  ============  ============
register file gate  1.05          1.16          1.20          1.32
coefficient gate    0.50          0.61          0.55          0.64
window port gate    0.26          0.23          0.30          0.26
window word gate    0.26          0.26          0.30          0.30
stage number gate   0.13          0.11          0.15          0.12
capture write gate  0.17          0.18          0.20          0.21
tree slew aim       0.45          0.91          0.50          1.08
==================  ============  ============  ============  ============

The expected savings were worked out from the release 1.4 breakdown before
each change was made (``scripts/power_compare.py`` holds them): the registers
that a gate stops, at their measured power, and an eighth of a leaf buffer
each. The register file and coefficient rows are the whole units' change,
leaves and gate included. The FFT and capture rows are the gated registers'
own power, so they leave out the leaves below the new gates, which fall under
the tree row. The tree row is the whole clock network's change: the slew aim
and, in ``tical_narrow``, the inverter cells (below), together with the
leaves that the new gates stop, so it is larger than the slew aim's share in
run ``power-1.5-dev`` (0.66 mW at 140 MHz, 0.46 mW at 160 MHz, on the same
RTL).

Every counted measure saves in full operation. The gates of the register
file and the coefficient port stop registers that hold in every cycle but an
access, a window word, a counted event or a publish, whatever the tone slots
hold. The window port, window word and stage gates act on every block, since
every block runs the same nine stages, and the capture write gate on every
stage 1. None of them depends on the engine stopping or on empty tone slots,
and no saving of this release is one that holds only there. The open share of
each gate over the window (the new ones in the rows of release 1.5):

===============================  ==============  ==============
gate                             open share 140  open share 160
===============================  ==============  ==============
``u_capture.u_gate``             0.140           0.140
``u_capture.u_write_gate``       0.028           0.028
``u_coef_out.u_clock_gate``      0.001           0.001
``u_fft.u_datapath_gate``        0.992           0.992
``u_fft.u_port_gate``            0.112           0.112
``u_fft.u_read_gate_0``          0.428           0.429
``u_fft.u_read_gate_1``          0.433           0.433
``u_fft.u_stage_gate``           0.023           0.023
``u_fft.u_window_gate``          0.114           0.114
``u_peak.u_clock_gate``          0.120           0.120
``u_readout.u_clock_gate``       0.118           0.119
``u_readout.u_port_clock_gate``  0.204           0.204
``u_regs.u_stored_gate``         0.045           0.040
``u_solver.u_clock_gate``        0.086           0.086
===============================  ==============  ==============

With every tone slot filled, the readout handles 17 groups a block instead of
3, so the readout gate (0.12 of the window now) would be open for at most
272 of 2,376 cycles, 0.11 more. That adds power to both releases alike and
changes no measure above.

SRAM inputs
-----------

The window SRAM's address now switches 0.78 bits a cycle, against 7.02 in
release 1.4, and the capture SRAMs' write data 0.64 bits a cycle against
3.14 to 3.17, because their registers now load only for an access or a
snapshot. The stage banks are accessed in 91.5% of the cycles in both
releases, and their inputs switch as before. The SRAMs draw 0.11 to 0.15 mW
less.

Clock trees
-----------

=========================  =========  ================  =============  ====================
tree of clk                ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
=========================  =========  ================  =============  ====================
buffers and inverters 1.4  1063       1100              1116           1195
buffers and inverters 1.5  1167       1182              1075           1094
gates 1.4                  8          8                 8              8
gates 1.5                  14         14                14             14
levels 1.4                 7 to 14    6 to 12           6 to 11        6 to 13
levels 1.5                 6 to 11    6 to 14           5 to 11        5 to 9
=========================  =========  ================  =============  ====================

The 140 MHz narrow layout was the one that missed the aim at first. Built
like the other three, with the library's cells at the 0.15 ns slew aim, its
tree padded the ungated branches with 141 ``sg13g2_buf_16`` cells (1.73 mW)
and its logic came out 9.4% below release 1.4 (21.641 mW, run
``signoff-1.5-dev``, the first build of commit ``2bd2556``). Two more attempts
rebuilt its tree from the same placement:

=====================================  ===========  ============  ==================
narrow 140 MHz tree                    total, mW    logic change  setup, hold (ns)
=====================================  ===========  ============  ==================
library cells, slew aim 0.15 ns        40.613       -9.4%         +0.721, +0.074
library cells, slew aim 0.20 ns        39.554       about -13.8%  -0.039, +0.076
inverters x2 to x16, slew aim 0.15 ns  39.321       -14.8%        +0.041, +0.044
=====================================  ===========  ============  ==================

The second missed setup by 0.039 ns in the solver's multiplier. The third
met every check that was run on it (slack, clocks, electrical) and is the
setting of the release (``CTS_CELLS_tical_narrow`` in the 140 MHz grade's
settings). Its final build gave the figures in the tables above. The other
three layouts met the aim with the library's cells and kept them, so the
narrow layout's thinner setup margin is not spread to them.

Not checked
-----------

- Power at the slow or fast corner, and glitch power, which the zero-delay
  simulation does not count.
- A workload with every tone slot filled: the saving of each gate is argued
  above from its enable, not measured with 16 tones.
- The FFT's three gates are separated only by their registers, not by their
  clock leaves.
