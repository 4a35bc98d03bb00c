Setup repair after placement
============================

The first placement of the full design (commit ``ba3c0b3``) repaired only
slew, capacitance and fanout after global placement. At the slow corner, with
ideal clocks and the early SRAM clock schedule, it missed the clock by
3.07 ns, with 236.76 ns of total negative slack. The repair found 703 failing
endpoints.

::

    u_peak.trial_merged$_DFFE_PP0P_/D      6.60    9.67   -3.07 (VIOLATED)
    u_peak.entry_bin[4]$_DFF_P_/D          6.55    7.89   -1.34 (VIOLATED)
    u_peak.best_bin[4]$_DFFE_PP_/D         6.54    7.69   -1.15 (VIOLATED)

The worst path runs from ``u_peak.trial_bin[4]`` through 13 gates to
``u_peak.trial_merged``. Four of its stages drive 0.13 to 0.18 pF of wire
with minimum-size cells and each takes 1.0 to 1.5 ns, so the wire, not the
logic depth, makes the miss:

::

     6    0.178    1.123    1.010    1.010 ^ u_peak.trial_bin[4]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     2    0.142    1.842    1.477    3.718 ^ _72181_/Y (sg13g2_a22oi_1)
     2    0.139    1.798    1.375    5.909 ^ _72186_/Y (sg13g2_a21oi_1)
     2    0.130    1.677    1.365    8.305 ^ _72194_/Y (sg13g2_xnor2_1)

The fix is a setup repair after detailed placement (``flow/place_repair.tcl``),
which sizes and buffers against the placed wires and legalizes again. Hold
waits for the clock tree. A second run then placed timing-driven, which let
the placer keep such paths short.

=========================  =======  =======  ==========  ======  ========
run                        WNS, ns  TNS, ns  cells, um2  cells   overflow
=========================  =======  =======  ==========  ======  ========
no repair                  -3.07    -236.76  764,124     47,647  0.0994
setup repair               +0.59    0        757,046     47,237  0.0994
repair and timing-driven   +0.79    0        754,812     47,194  0.0987
=========================  =======  =======  ==========  ======  ========

The repair also removed more buffers than it added, so the cell area fell.
Hold at the slow corner reads -0.03 ns in all three, with ideal clocks; it is
not judged before the tree. Routing, the tree and the fast corner were not
run.
