Sign-off of release 1.7 (run signoff-1.7)
=========================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``19b6bc3``, with ``build/`` empty. It synthesized both grades from the
release 1.5 RTL, placed and routed all four layouts again behind the keep-out
clearance (the wide ones from their floorplan, the narrow ones from the new
wide scan-stitched databases by the outline-change script), ran the ECO,
spare and fill stages, signed off the filled layouts, ran the own checks of
each grade, the own extraction, timing and power with fill and the repeated
fill stage, then the tone-count check and the simulator runs. The two grades
ran side by side on seven threads each. It took 76 minutes and ended with
exit status 0::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 8 passed, 0 failed
    own checks of tical_narrow: 8 passed, 0 failed
    own checks of tical_160: 8 passed, 0 failed
    own checks of tical_narrow_160: 8 passed, 0 failed
    own checks: 0 of 2 outlines and the pin comparison and the constraints check failed   (each grade)
    fill-repeat: PASS the same fill                                                       (each layout)
    signoff-grade: grade 160 passed
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)
    exit 0

The sign-off summaries of the four layouts are in
``runs/excerpts/signoff-1.7-LEVEL.rst``, copied from the run's logs. The
own checks are the scan shift, the four-state reset check, the clocks, the
layers check, the outline floorplan, the spares, the pins and die against
release 1.4's records and the density report; ``check-fill-start`` is
retired (design review, KO-3). The layers check's keep-out items on the
filled GDS::

    tical             keepout_clearance: PASS 34 layers below Metal5, none within its clearance of the keep-out;
                      nearest shape/clearance in um: NWell 2.64/2.20, Activ 1.50/1.00, Metal2 1.77/0.60, Metal3 1.77/0.60, Metal4 1.92/0.60, Metal1 2.12/0.60
    tical_narrow      ... 33 layers ...: NWell 2.61/2.20, Activ 1.50/1.00, Metal2 1.72/0.60, Metal3 1.77/0.60, Metal4 1.92/0.60, Metal1 2.12/0.60
    tical_160         ... 34 layers ...: NWell 2.64/2.20, Activ 1.50/1.00, Metal2 1.75/0.60, Metal3 1.77/0.60, Metal4 1.92/0.60, Metal1 2.12/0.60
    tical_narrow_160  ... 33 layers ...: NWell 2.61/2.20, Activ 1.50/1.00, Metal2 1.77/0.60, Metal3 1.77/0.60, Metal4 1.92/0.60, Metal1 2.12/0.60
    (each)            keepout_cells: PASS 0 cell instances overlap the keep-out grown by the rows' clearance (2.88 um east, 3.78 um north)

The sign-off's extraction leaves the fill out (run ``fill-extraction``), so
its slack and power are those of the layouts without fill. The figures with
fill come from the own extraction of the same run, which counts the fill as
ground wiring. Release 1.6's figures (run ``signoff-1.6``) are in
parentheses.

===============================  =====================  =====================  =====================  =====================
figure                           ``tical``              ``tical_narrow``       ``tical_160``          ``tical_narrow_160``
===============================  =====================  =====================  =====================  =====================
repair margin above the clock    0.40 ns (0)            0.35 ns (0.25)         0.45 ns (0.2)          0.55 ns (0.05)
setup slack, sign-off, ns        +0.855 (+0.880)        +0.892 (+0.375)        +0.459 (+0.609)        +0.540 (+0.610)
setup slack with fill, ns        +0.757 (+0.723)        +0.620 (+0.248)        +0.266 (+0.398)        +0.288 (+0.264)
fill's cost on the worst slack   0.098 (0.157)          0.272 (0.127)          0.192 (0.211)          0.252 (0.346)
hold slack, sign-off, ns         +0.034 (+0.061)        +0.071 (+0.046)        +0.078 (+0.080)        +0.077 (+0.047)
hold slack with fill, ns         +0.037 (+0.070)        +0.086 (+0.058)        +0.087 (+0.086)        +0.079 (+0.061)
shift setup with fill, ns        +1.544 (+1.570)        +1.044 (+1.312)        +0.454 (+0.874)        +0.649 (+1.642)
power, sign-off, mW              40.097 (40.205)        39.312 (39.362)        45.835 (45.616)        45.860 (44.904)
power with fill, mW              40.488 (40.619)        39.685 (39.747)        46.283 (46.063)        46.262 (45.313)
SRAM power with fill, mW         18.982 (18.985)        18.979 (18.979)        21.685 (21.684)        21.681 (21.685)
logic power with fill, mW        21.506 (21.635)        20.706 (20.768)        24.597 (24.379)        24.580 (23.628)
logic against release 1.4        -11.1% (-10.5%)        -13.3% (-13.0%)        -10.1% (-10.9%)        -10.4% (-13.9%)
repair buffers' power, fill, mW  1.473 (1.548)          1.303 (1.331)          1.609 (1.602)          1.540 (1.590)
placed cells                     50,741 (50,176)        50,003 (50,256)        50,944 (51,382)        51,955 (51,423)
fill shapes in the database      533,156 (534,001)      470,664 (472,062)      522,536 (525,596)      458,322 (471,068)
static IR drop                   0.09% (0.10%)          0.08% (0.08%)          0.09% (0.09%)          0.12% (0.10%)
DRC markers, LVS                 0, clean               0, clean               0, clean               0, clean
DRC time with fill, s            1,305 (1,457)          1,264 (1,421)          1,316 (1,461)          1,277 (1,382)
spare groups' worst reach        145.5 um of 150        145.5 um               143.4 um               145.2 um
block cycles                     2,376                  2,376                  2,376                  2,376
===============================  =====================  =====================  =====================  =====================

Release 1.4's logic power is 24.180, 23.875, 27.369 and 27.433 mW, its SRAM
power 19.089, 19.091, 21.831 and 21.822 mW and its total 43.269, 42.966,
49.200 and 49.255 mW (run ``power-baseline-1.4``). Every layout keeps at
least 0.2 ns of setup slack with fill at the slow corner with 5% OCV and the
setup uncertainty, hold positive at the fast corner, and the release 1.5
power aim with fill: logic at least 10% below release 1.4, SRAM power and
total below it. The headroom on the logic aim is 0.256, 0.782, 0.035 and
0.110 mW.


Choice of the fill remedy (KO-4)
--------------------------------

Every layout's repairs aim 0.2 ns plus release 1.6's fill cost above the
clock, rounded up (``SETUP_SLACK_MARGIN``, ``NARROW_SETUP_MARGIN``), and the
ECO stage on the routed layout repairs setup to the same margin with wires
extracted as the sign-off extracts them. The other remedy, a wider fill
spacing beside the critical nets, was not built or tried: the margins kept
0.2 ns with fill in every layout, and the repair buffers' power with fill
came out within 0.08 mW of release 1.6's, lower in three layouts (table
above). Logic power rose 0.22 and 0.95 mW in the two 160 MHz layouts, mostly
in the clock network of their new trees (5.247 against 5.082 mW and 5.434
against 4.347 mW with fill, by the classes of ``scripts/fill_power.tcl``),
not in the repairs. ``tical_160`` keeps only 0.035 mW of headroom on the
logic aim.

The ECO stage changed two layouts. On ``tical_narrow_160`` it found the
sign-off's worst path of the first build (a ``sg13g2_buf_2`` driving
0.25 pF of readout wire in 0.65 ns) and took the layout from +0.327 to
+0.540 ns without fill and from +0.159 to +0.288 ns with fill (its setup
repairs and five hold buffers). On ``tical_160`` it read the readout paths 0.096 ns below the
sign-off (+0.363 against +0.459 ns) and resized nine cells and added 21 hold
buffers, which left the sign-off's setup at +0.459 ns and cost 0.013 mW;
the cause of that difference between the stage's two-corner session and the
sign-off was not isolated. With the hold margin of the placement stages
(0.1 ns) the same stage had put 496 hold buffers into ``tical_160``
(+0.10 mW, logic 24.686 mW, over the aim), so the ECO stage repairs hold with
0.02 ns (``ECO_HOLD_SLACK_MARGIN``).


Worst paths with fill
---------------------

The three worst setup paths of mode ``func`` at the slow corner with fill,
from the own timing of this run
(``build/grade_*/fill_analysis/LEVEL/fill/timing/func_slow_1p08V_125C_paths.txt``):

====================  ======  ==========================================  ==================================================
layout                slack   start                                       end
====================  ======  ==========================================  ==================================================
``tical``             0.757   ``u_readout.cycle[1]``                      ``u_readout.u_inverse_dft.odd_sum[2][8]``
\                     0.762   ``u_solver.u_multiplier.b_held[1]``         ``u_solver.u_multiplier.product_low[35]``
\                     0.762   ``u_solver.u_multiplier.b_held[1]``         ``u_solver.u_multiplier.product_low[36]``
``tical_narrow``      0.620   ``u_readout.group_bin[6]``                  ``u_readout.u_inverse_dft.odd_sum[2][14]``
\                     0.630   ``u_capture.read_select[2][1]``             ``u_fft.u_butterfly.operand_b_im[0]``
\                     0.747   ``u_readout.cycle[4]``                      ``u_readout.group_bin[6]``
``tical_160``         0.266   ``u_readout.cycle[1]``                      ``u_readout.u_inverse_dft.odd_sum[3][35]``
\                     0.343   ``u_readout.cycle[1]``                      ``u_readout.u_inverse_dft.odd_sum[3][33]``
\                     0.375   ``u_readout.cycle[1]``                      ``u_readout.u_inverse_dft.odd_sum[3][34]``
``tical_narrow_160``  0.288   ``u_main_reset.released``                   ``u_capture.u_write_gate.u_cell/GATE``
\                     0.423   ``u_main_reset.released``                   ``u_peak.tone_bins[43]/RESET_B``
\                     0.423   ``u_main_reset.released``                   ``u_peak.tone_bins[46]/RESET_B``
====================  ======  ==========================================  ==================================================

The worst paths without fill are the FFT's SRAM reads
(``u_fft.memory*_data``) in three layouts and a multiplier product in
``tical``; the fill adds less to those than to the readout's and the reset's
long wires. The worst path with fill of ``tical_narrow``, ``tical_160`` and
``tical_narrow_160`` ran at +0.949, +0.516 and +0.590 ns without fill, so
the fill took 0.33, 0.25 and 0.30 ns from that one path.


Density
-------

The density report passed on all four: every 800 um window rule and every
global maximum is met (highest window 43.2%), and every global minimum but
three, which the report lists as below and the integration notes give to the
chip: Metal5 34.9% in ``tical_160``, and Metal3 34.8% and Metal5 34.5% in
``tical_narrow_160``, against 35%. Activ is 35.4, 35.8, 35.4 and 35.9%;
TopMetal2 is 0% in every layout and left to the chip.


Spare groups
------------

Every logic cell lies within 150 um of a complete group in every layout
(worst 143.4 to 145.5 um). In ``tical_narrow`` the spare plan found no place
with a gap for the group's scan flip-flop within reach of 32 cells at the
capture channel's west end, and took places with room alone there (commit
``e14b145``); the flip-flop of group ``spare_g16`` then stands 167.7 um from
its group's centre, where the other layouts' spares stand at most 39.6 um
from theirs. A change there that needs that group's flip-flop takes a
longer wire.
