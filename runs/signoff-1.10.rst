Run signoff-1.10
================

First build of release 1.10: ``make signoff SIGNOFF_RECORD=--record`` on a
clean clone of commit ``f4ec02e``, whose RTL keeps only the bin-256 logic that
decides. It took 87 minutes (5,209 s) and exited with status 2.

Why a new run and not a functional ECO of release 1.8
-----------------------------------------------------

Release 1.8's ``tical_narrow`` met release 1.7's logic and total power by
0.001 and 0.003 mW. Any logic added to its layout sees the butterfly's data,
which changes in nearly every cycle of the FFT: release 1.9's bin-256 cells
drew about 0.08 mW in ``tical_narrow`` (its 56 registers alone 0.051 mW, run
signoff-1.9-final's power of each instance), and the comparator of commit
``f4ec02e`` (about 35 cells on the same nets) is estimated at 0.02 to 0.04
mW. A functional ECO of release 1.8 would therefore have missed that layout's
target as well, and its build would have needed release 1.8's RTL and
constraints beside the current ones. A new run of all four layouts was made
instead, with release 1.9's flow.

Synthesis
---------

42,604 cells at 140 MHz (release 1.8 42,537, release 1.9 43,184) and 43,501
at 160 MHz (43,318 and 43,745); area 1,033,205 and 1,038,787 um2 against
release 1.9's 1,040,659 and 1,043,236 um2.

Results
-------

SIGNOFF PASS on all four filled layouts (29, 30, 29 and 30 items); fill-repeat
the same fill in all four; tones 36 of 36; simulator 12 of 12. Own checks:
every floorplan check passes, ``tical_narrow_160``'s placement density
included. ``make signoff`` exited with 2 on ``tical_160``'s ECO correlation
and on the fill cost (pending row ``fill-cost``).

==================================  =========  ==============  =========  ==================
figure (with fill where named)      tical      tical_narrow    tical_160  tical_narrow_160
==================================  =========  ==============  =========  ==================
placement density (at most 65%)     57.3%      64.1%           58.1%      64.4%
setup slack with fill, ns           +0.332     +0.298          +0.378     +0.334
hold slack with fill, fast, ns      +0.082     +0.093          +0.076     +0.089
shift setup with fill, ns           +1.358     +1.258          +0.927     +1.408
power with fill, mW                 39.700     39.729 (miss)   45.781     45.540
SRAM power with fill, mW            18.974     18.978          21.674     21.679
clock network with fill, mW         4.070      4.092           4.682      4.461 (miss)
logic power with fill, mW           20.726     20.751 (miss)   24.107     23.861
ECO stage power recovery            none       none            none       none
ECO correlation                     pass       pass            FAIL       pass
==================================  =========  ==============  =========  ==================

Targets: ``tical_narrow``'s logic 20.706 mW and total 39.685 mW (missed by
0.045 and 0.044 mW), the 160 MHz SRAMs 21.685 and 21.681 mW (met),
``tical_narrow_160``'s clock network 4.381 mW (missed by 0.080 mW), and
release 1.7's figures elsewhere (met). The power figures are the own
extraction's at the typical corner with the workload's activity.

The ECO stage recovered no power in any layout: each worst slack before the
recovery was below its aim (0.471, 0.437, 0.418 and 0.502 ns against 0.55,
0.45, 0.50 and 0.70 ns). In ``tical_narrow`` it was 0.037 ns above the 0.40 ns
margin and 0.013 ns below the aim.

ECO correlation of tical_160
----------------------------

::

    func   fast_1p32V_m40C  hold      0.0721    0.0847  -0.0126  FAIL
    eco_correlation: FAIL 1 of 4 figures differ by more than 0.01 ns or are missing

The ECO stage's worst hold at the fast corner was the output port
``coef_data[49]`` at 0.0721 ns; the sign-off's was an SRAM address path at
0.0847 ns. Timing the sign-off's inputs again in the sign-off's timer gave
``coef_data[49]`` 0.1253 ns. The sign-off counts the port's hold budget from
the reference pin's early clock arrival (0.6378 ns at
``u_readout.u_inverse_dft.even_held[0]``, no reconvergence credit); the
router counts it from its pin's late arrival less the reconvergence credit
(0.7048 ns at ``u_peak.best_key[3]`` less 0.0153 ns). The router's port hold
figures are therefore up to about 0.05 ns below the sign-off's, which only
shows where a port path is the stage's worst.

Two changes of the stage's port constraints were timed with
``make eco-correlation ECO_CORRELATION_PARASITICS=...`` on this run's four
layouts:

==========================================  ================================================
change                                      result
==========================================  ================================================
reference pins picked for each corner       ``tical_160`` 0.0736 against 0.0847 ns, FAIL;
(maximum delays from the slow corner's      the other three pass
pin, minimum delays from the fast one's)
minimum output delays from the ideal edge   all four pass, every figure within 1 ps of the
plus the fast corner's early arrival of     sign-off's (``tical_160``'s fast hold 0.0847
the pin; the rest as before                 against 0.0847 ns)
==========================================  ================================================

The second went into the ECO stage (commit ``6569dc3``).

Changes for the next build
--------------------------

- The ECO stage's minimum output delays, above.
- Where the worst slack meets the margin but not the recovery's aim, the
  ECO stage repairs the paths between them to 0.01 ns above the aim before
  the recovery, so that it can run (``tical_narrow`` here). Release 1.8's
  recovery in ``tical_narrow`` took 1,790 cells at the same aim.
- ``tical_narrow_160``'s tree aims at 0.25 ns of slew at the slow corner in
  place of 0.20 ns; from 0.15 to 0.20 ns the tree estimate of this outline
  fell by 12% (run ``tree-1.8``).

The other three layouts keep their settings; ``tical`` and ``tical_160`` are
below their margins before the recovery, so the new repair does not apply
to them.

Second build (commit ``6569dc3``)
---------------------------------

A clean clone of ``6569dc3`` with the three changes above, stopped after the
fill analysis of all four layouts (the fill-repeat, tone and simulator steps
were not run; nothing they judge had changed).

- SIGNOFF PASS on all four; every floorplan check passes; the ECO correlation
  passes in all four, ``tical_160``'s fast hold now 0.0847 ns in both.
- ``tical`` and ``tical_160`` came out as in the first build: the ECO stage
  routed the same nets again, and their power and timing with fill are the
  same to the last digit (39.700 and 45.781 mW).
- ``tical_narrow``: the repair before the recovery took the worst slack from
  0.437 to 0.571 ns, and the recovery then sized no cell at aims of 0.45 to
  0.49 ns; the layout ended at 0.566 ns before fill and +0.452 ns with fill,
  logic 20.743 mW and total 39.720 mW, still above 20.706 and 39.685 mW.
- ``tical_narrow_160`` with the 0.25 ns tree: clock network 4.599 mW with
  fill, above the 0.20 ns tree's 4.461 mW, SRAMs 21.679 mW, setup +0.329 ns
  with fill. The slower aim did not take power out of this tree.

Both measures were withdrawn (commit ``0933973``).

The power recovery on tical_narrow
----------------------------------

On the first build's ``tical_narrow`` the ECO stage was run again with the
recovery's aim lowered (``ECO_RECOVERY_ALLOWANCE`` -0.05 and -0.15, aims of
0.35 to 0.39 and 0.25 to 0.29 ns against a worst slack of 0.437 ns) and with
the two handshake bounds lifted during the recovery. The router's recovery
sized no cell in any try (its table: 0 cells resized in the sizing row). On
a rebuild of that layout with a 0.39 ns margin at four threads the recovery
was taken back at 0.44 to 0.48 ns, with the acknowledge synchronizer's data
pin (0.513 ns against its bound) as the worst endpoint. No cause was found
for the recovery sizing nothing; it is listed as open.

The same 0.39 ns rebuild at four threads gave logic 20.727 mW and total
39.704 mW with fill, and +0.511 ns of setup slack with fill. The final build
runs at seven threads, so its figures are its own.
