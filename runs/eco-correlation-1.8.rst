ECO timing against the sign-off (run eco-correlation)
=====================================================

The ECO stage times the routed layout at the slow and fast corners in one
session, and repairs what it reads below the layout's setup margin or below
zero hold. In release 1.7 it read ``tical_160``'s readout paths 0.096 ns
below the sign-off (+0.363 against +0.459 ns), and it resized nine cells and
added 21 hold buffers for a miss that the sign-off did not see. This record
gives the cause, the fix and the correlation step that compares the stage's
timing with a sign-off report.

Every figure below comes from ``make -f flow/flow.mk -f flow/eco_correlation.mk
eco-correlation`` at commit ``3d9fe62`` (extraction) or ``b4b9647`` (reference
pins), run on release 1.7's spare-cell layouts
(``{base,narrow}_spare/6_1_fill.odb``, without fill) against release 1.7's
sign-off reports. The sign-off extracts the filled layout without its fill,
so both read the same wires. The 1.7 method is the same target with
``ECO_CORRELATION_PARASITICS`` set to release 1.7's ``flow/parasitics.tcl``
and ``ECO_CORRELATION_SCAN_ENABLE_FREE=1``. With ``ECO_CORRELATION_PARASITICS``
set to the ``flow/parasitics.tcl`` of ``3d9fe62`` the target gives that
commit's figures again, to the last digit.


Cause
-----

The stage's extraction was not the sign-off's. ``extract_parasitics`` in the
router runs the router's own extractor, which takes the same rule file and
via resistances but reads more capacitance than OpenROAD's extractor, which
the sign-off runs. Over ``tical_160`` its nominal capacitance was 3.6% higher
(median net +6.3%), while the resistance agreed within 0.5% on the nets
compared. Three nets of the path below, from the nominal SPEF files of the
two runs (``eco_timing.spef``), with their total capacitance and summed
resistance:

====================================  ============  ============  ===========
driver                                1.7, fF       fix, fF       R, ohm
====================================  ============  ============  ===========
``u_readout.cycle[0]$_DFFE_PP0P_/Q``  12.567        11.626        382 / 383
``_50201_/X``                         2.005         1.726         124 / 125
``rebuffer13606/X``                   162.864       161.731       999 / 1002
====================================  ============  ============  ===========

On ``u_readout.cycle[0]`` to ``u_readout.u_inverse_dft.odd_sum[3][35]`` at
the slow corner the stages of the data path came out 0.3 to 2% slower, 69 ps
in all. The clock tree's two branches each came out 5 to 6 ps later, which
leaves 1.3 ps on the slack, and the check terms stayed equal:

==============================  ==========  ==========  =========
term, ns                        1.7 method  fix         fill
                                                        analysis
==============================  ==========  ==========  =========
launch clock at ``CLK``         1.7540      1.7483      1.7477
data arrival                    6.8085      6.7348      6.7335
capture clock at ``CLK``        7.7788      7.7737      7.7738
clock uncertainty               0.2100      0.2100      0.2100
reconvergence pessimism         0.0338      0.0340      0.0340
library setup time              0.3484      0.3483      0.3483
slack                           0.4457      0.5146      0.5158
==============================  ==========  ==========  =========

The second column is the same session (two corners, the flow's
constraints) with the wires extracted by the sign-off's extractor. The last
column is the fill analysis's own timing of the layout
(``fill_analysis/tical_160/spare``), whose slack equals the sign-off's for
this endpoint (+0.515844 ns in its ``sta.tsv``); the fix lands within 1.2 ps
of it. The
constraints read alike in both sessions: uncertainty 0.21 / 0.05 ns, derates
0.95 / 1.05 on cells and nets, the capacitance scaled by 1.12 and 0.88 through
the SPEF unit, and no generated clock (the clock gates pass the clock
through), so no latency is mixed across corners.

The 0.096 ns of release 1.7 compared the stage's input (``base/6_final.odb``,
before its own repairs) with the sign-off of the final layout. Timed by the
1.7 method that input reads +0.3634 ns (``u_readout.group_bin[6]`` to
``u_readout.u_inverse_dft.even_sum[3][17]``, as in the stage's log), and with
the sign-off's extraction +0.4591 ns, the SRAM read path that the sign-off
also reports. The whole 0.096 ns is the extraction.

Two differences of the constraints remain, both on ports at the fast corner:

- The flow's constraints leave ``scan_en`` free, so the stage timed the
  paths from ``scan_en`` to the scan enables at the functional clock. Neither
  of the sign-off's modes has them (``scan_en`` is held at 0 or 1), and they
  set the stage's fast setup in three layouts: ``scan_en`` to
  ``u_capture.u_gate.u_cell/SCE`` in ``tical_narrow`` at +2.678 ns against
  the sign-off's +2.869 ns.
- Port budgets count from one register's clock pin, the one nearest the
  clock's mean arrival (``at_mean_arrival``). The stage took the pin from
  the constraints written when the clock tree was built, on estimated
  wires, while the sign-off picks it on the extracted layout, once for each
  corner. In ``tical_narrow_160`` the hold from ``scan_in[4]`` to
  ``u_fft.u_butterfly.difference_re[3]$_DFF_P_/SCD`` counts from
  ``u_solver.scaled_imag[8]$_DFFE_PP_/CLK`` at 0.7394 ns in the stage and
  from ``u_capture.address_low[2]$_DFF_P_/CLK`` at 0.7223 ns in the
  sign-off, which makes the stage's hold 0.017 ns better (+0.0941 against
  +0.0772 ns). The fast setup from ``coef_ready`` in the two narrow layouts
  differs by the same mechanism.


Fix
---

``eco_parasitics`` (``flow/parasitics.tcl``) keeps its interface and its
corner scales. It writes the layout as DEF, extracts it in an OpenROAD
session of its own with the kit's nominal rules and the sign-off's via
resistances, and reads the SPEF at each corner with the capacitance unit
scaled. The extractor's log stays beside the SPEF as
``NAME_extract.log``. The extraction takes about 10 s on these layouts.

``flow/eco.tcl`` holds ``scan_en`` at 0, as the fill stage already does, so
the stage times the sign-off's functional mode. The scan chains' hold stays
in view: the sign-off's functional mode times ``scan_in`` to the ``SCD``
pins, and its shift mode gives the same hold figures in every layout. The
``scan_en`` paths that leave the stage's view had 2.1 ns of setup slack and
more at the fast corner. The repair commands and margins are unchanged.

On ``tical_160``'s routed layout of release 1.7 the stage now reads::

    eco: before setup 0.459 ns (margin 0.45 ns), hold 0.058 ns, 0 slew, capacitance or fanout misses
    eco: nothing to repair

so the nine resizes and 21 hold buffers of release 1.7 would not be made.

The first version of this record put the port budgets down to the stage
picking one pin for both corners. The pins of the written constraints were
picked when the clock tree was built, on estimated wires, though, and on the
extracted layout they lie far from the mean arrival at either corner, while a pin picked for both corners on the
extracted wires lies within 2.5 ps of both means. Offsets from each corner's
mean arrival in ps on the extracted ``clk`` tree, from a session loaded and
extracted as ``flow/eco_timing.tcl`` does it, in which the helper that
``at_mean_arrival`` uses gave each register's arrival at both corners:

======================================================  ===================  ======  ======
pin                                                     picked by              slow    fast
======================================================  ===================  ======  ======
``tical_narrow_160``
``u_solver.scaled_imag[8]$_DFFE_PP_/CLK``               written constraints  +28.60  +18.18
``u_capture.address_low[2]$_DFF_P_/CLK``                sign-off, fast       +63.06   +0.38
``u_readout.u_inverse_dft.amplitude[4]$_DFF_P_/CLK``    stage, both corners   +0.17   -0.33
``tical_narrow``
``u_capture.read_select[1][2]$_DFF_P_/CLK``             written constraints  +42.66  -17.12
``u_solver.u_multiplier.product_high[16]$_DFF_P_/CLK``  sign-off, slow        +1.25  -13.57
``u_solver.gain_numerator[2][27]$_DFFE_PP_/CLK``        sign-off, fast       +15.37   +0.41
``u_peak.bin_abs_im[1]$_DFF_P_/CLK``                    stage, both corners   -2.43   +0.80
======================================================  ===================  ======  ======

``eco_reference_pins`` (``flow/parasitics.tcl``) now picks the pin of each
clock again, after ``eco_parasitics`` has read the extracted wires. It calls
the sign-off's ``at_mean_arrival`` with both corners, writes the session's
constraints with the new pins (``NAME_ports.sdc`` beside the SPEF) and reads
them into a new mode, which takes over both corners. It names the pins in the
log::

    parasitics: port budgets of clk count from u_readout.u_inverse_dft.amplitude[4]$_DFF_P_/CLK, not u_solver.scaled_imag[8]$_DFFE_PP_/CLK
    parasitics: port budgets of ring_clk count from u_ring_node.frame_data[0]$_DFFE_PP_/CLK, not u_ring_node.ring_out_data[2]$_DFFE_PP_/CLK

``flow/eco.tcl`` calls it once, on the stage's input, and the output is timed
with the same pins. ``flow/eco_timing.tcl`` calls it when the extraction
script has it, so an earlier release's script still times the earlier
method. ``eco_parasitics`` is unchanged, and the fill stage still counts from
the pins of the written constraints.

A mode of each corner, with its own constraints and pin as in the sign-off,
was tried first. In the router ``define_scene`` adds a scene beside an
existing one of the same name, and both are timed. Only the first
``set_mode`` takes over the scenes that the flow's loading made, and a
second one gives a mode with no scene. Separate modes would
need the stage to load the libraries and corners itself, in place of the
flow's ``load_design``. The shared pin brings every port path within
0.001 ns, so the modes were left out.

The ECO stage on a copy of ``tical_narrow_160``'s routed database of release
1.7 (``narrow/6_final.odb``, repair margins of commit ``fb8af16``), with the
code of ``fb8af16`` and then of ``b4b9647``::

    fb8af16: eco: before setup 0.334 ns (margin 0.45 ns), hold 0.069 ns, 0 slew, capacitance or fanout misses
    fb8af16: eco: 16 nets to route again
    fb8af16: eco: after setup 0.487 ns, hold 0.094 ns
    b4b9647: eco: before setup 0.334 ns (margin 0.45 ns), hold 0.052 ns, 0 slew, capacitance or fanout misses
    b4b9647: eco: 40 nets to route again
    b4b9647: eco: after setup 0.487 ns, hold 0.087 ns

Both runs exit 0 in about 38 s, with the repair and routing branch run.
Setup repair made the same change in both (one buffer, one resize). Hold
repair added 6 hold buffers before and 18 hold buffers and 5 resizes now,
because the scan inputs' hold at the fast corner reads 0.017 ns lower and
more ends fall inside the repair's padding above the 0.02 ns hold margin.


Correlation step
----------------

``flow/eco_correlation.mk`` adds ``eco-correlation``. It runs
``flow/eco_timing.tcl`` through the flow's ``run`` target, which loads the
database and its constraints as the ECO stage does and writes the worst setup
and hold slack of each corner (``eco_timing.txt``), the worst paths and their
reports. ``scripts/eco_correlation.py`` then compares each figure with the
sign-off report's ``setup_slack_func_CORNER_ns`` and
``hold_slack_func_CORNER_ns`` and fails above 0.01 ns. It fails on a missing
figure of either side, on a line it cannot read and on a missing file.
``ECO_CORRELATION_DB``, ``ECO_CORRELATION_REPORT`` and ``ECO_CORRELATION_DIR``
default to the grade's spare-cell layout, ``build/signoff/LEVEL/report.json``
and ``build/grade_G/eco_correlation/OUTLINE``. ``ECO_CORRELATION_ENDPOINTS``
reports the setup paths to named pins.

Seen failing:

- the 1.7 method on ``tical_160``'s ECO input: setup at the slow corner
  +0.3634 against +0.4588 ns, ``-0.0954  FAIL``, exit 2;
- the 1.7 method on every layout without fill (table below);
- a figures file without the fast hold line (``FAIL no stage figure``), a
  report without ``setup_slack_func_slow_1p08V_125C_ns`` (``FAIL no sign-off
  figure``), a missing figures file, a figure ``0.4x`` and a database that
  does not exist (``eco_timing: FAIL missing ...``), each with exit 1 or 2;
- the method of ``3d9fe62`` on ``tical_narrow`` and ``tical_narrow_160``
  (``FAIL 1 of 4`` and ``FAIL 2 of 4``, exit 2);
- ``eco_reference_pins`` called twice in one session (``the reference pins
  were already picked in this session (mode func)``), and on constraints
  whose reference pin stands on a continuation line (``a reference pin in
  ... is not on one line with its clock``), both stopping the script.


Results
-------

Worst slack of the functional mode in ns, release 1.7's layouts without
fill, against the sign-off. Extraction is the method of ``3d9fe62``, pins
that of ``b4b9647``.

=====================  ======  =====  ========  =======  =======  ==========  =======  ======  =======
layout                 corner  check  sign-off  1.7      diff     extraction  diff     pins    diff
=====================  ======  =====  ========  =======  =======  ==========  =======  ======  =======
``tical``              slow    setup    0.8549   0.7686  -0.0863      0.8536  -0.0013  0.8536  -0.0013
\                      slow    hold     0.2210   0.2304  +0.0095      0.2210  +0.0000  0.2210  +0.0000
\                      fast    setup    2.8684   2.7761  -0.0923      2.8645  -0.0040  2.8691  +0.0007
\                      fast    hold     0.0342   0.0402  +0.0060      0.0379  +0.0037  0.0337  -0.0005
``tical_narrow``       slow    setup    0.8920   0.8961  +0.0042      0.8830  -0.0089  0.8830  -0.0089
\                      slow    hold     0.1172   0.1319  +0.0148      0.1167  -0.0004  0.1167  -0.0004
\                      fast    setup    2.8688   2.6722  -0.1966      2.8873  +0.0185  2.8685  -0.0003
\                      fast    hold     0.0715   0.0664  -0.0050      0.0643  -0.0072  0.0715  +0.0000
``tical_160``          slow    setup    0.4588   0.4457  -0.0131      0.4590  +0.0002  0.4590  +0.0002
\                      slow    hold     0.2133   0.2263  +0.0130      0.2140  +0.0008  0.2140  +0.0008
\                      fast    setup    2.1713   2.1676  -0.0038      2.1747  +0.0034  2.1717  +0.0004
\                      fast    hold     0.0783   0.0813  +0.0030      0.0783  +0.0001  0.0783  +0.0001
``tical_narrow_160``   slow    setup    0.5403   0.5477  +0.0074      0.5387  -0.0016  0.5387  -0.0016
\                      slow    hold     0.2354   0.2501  +0.0148      0.2420  +0.0066  0.2350  -0.0004
\                      fast    setup    2.1715   2.1224  -0.0491      2.1527  -0.0188  2.1722  +0.0007
\                      fast    hold     0.0772   0.0949  +0.0177      0.0941  +0.0169  0.0765  -0.0007
=====================  ======  =====  ========  =======  =======  ==========  =======  ======  =======

With the new pins all four layouts pass, and every figure at the fast corner
is within 0.001 ns. The largest difference left is ``tical_narrow``'s slow
setup, -0.0089 ns on the SRAM read path from ``u_stage_ram3.u_macro/A_DOUT[12]``
to ``u_fft.memory1_data[1][12]$_DFF_P_/D``, which both time as the worst. It
is no port path, and the new pins leave it as it was. Each run took 17 to
18 s.


Not compared or not checked
---------------------------

- The stage times the slow and fast corners only, so the typical corner is
  not compared. It times the functional mode only; the shift mode's setup
  (25 MHz clocks) is not compared, and its hold figures equal the functional
  ones in all four sign-off reports.
- The stage's input is timed with one reference pin for both corners, not
  the sign-off's pin of each corner. It lies within 2.5 ps of both means in
  the two narrow layouts, and the other two were not measured. The pins are picked on the input and kept for the output, after
  repair.
- The stage's output constraints (``6_1_fill.sdc``) are still copied from
  the written constraints and keep the old pins. The fill stage does not
  call ``eco_reference_pins``, so its choice of nets near the worst setup
  slack still counts port budgets from the old pins. It was not run.
- The ECO stage was run on ``tical_160``'s routed layout (``3d9fe62``) and
  ``tical_narrow_160``'s (``b4b9647``) only. No layout was rebuilt and no sign-off was run, so the 18 hold buffers were
  not checked against a sign-off of the repaired layout.
