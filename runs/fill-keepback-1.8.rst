Fill kept back from the critical nets
=====================================

Release 1.7's metal fill took 0.098 / 0.272 / 0.192 / 0.252 ns from the
worst setup slack of ``tical`` / ``tical_narrow`` / ``tical_160`` /
``tical_narrow_160`` (run ``signoff-1.7``), and up to 0.37 ns from single
endpoints. For release 1.8 the fill stage (``flow/fill.tcl``) keeps the fill
further back from the nets of the critical paths, and the own fill analysis
prints the cost of every endpoint near the worst and fails above a budget.
The budget is 0.05 ns on each layout's worst setup slack and 0.10 ns on each
endpoint whose slack with fill lies within 0.3 ns of the worst, in the
functional mode at the slow corner. All costs below come from the own
extraction, which counts the fill as ground wiring, so they are the most
that the fill can take.

The result is that the budget is missed on all four layouts and stays
pending. The critical nets are so many that keeping any layer but Metal1
back from them takes that layer below its density minimum.

How the stage chooses and keeps back
------------------------------------

After removing the earlier fill, the stage extracts the layout with the
flow's sign-off-like extraction (``eco_parasitics`` of
``flow/parasitics.tcl``) and times the functional mode with scan_en held at
0. Every net whose driver pin has a setup slack below the worst slack plus
``FILL_KEEPBACK_WINDOW`` (0.65 ns) is critical, with the layers of its wires.
The nets go to ``fill_nets.txt`` in the stage's results, one net a line with
its layers. ``FILL_NET_LIST`` names such a file to use in place of the
timing, and then each net is kept back only on the layers that the file
gives it.

The fill command keeps each layer's ``space_to_non_fill`` to other metal, so
the stage draws temporary VSS wiring over each critical wire before the fill
and removes it afterwards. On the wire's own layer the wiring is the wire
grown by the ``FILL_KEEPBACK_SAME_LAYER`` distance less that spacing. On the
layers above and below it is the wire's outline grown by the
``FILL_KEEPBACK_NEXT_LAYER`` distance of that layer less its spacing. The
fill therefore keeps the given distance from the wire's edge, and never less
than the layer's spacing. Both settings are in ``flow/fill.mk``, go into the
stage's content stamp, and are given per fill layer.

============================  =============  ===========  ============  ==========
level                         worst, stage   worst, own   window below  nets
============================  =============  ===========  ============  ==========
``tical``                     0.854 ns       0.8549 ns    1.504 ns      11,959
``tical_narrow``              0.883 ns       0.8920 ns    1.533 ns      12,431
``tical_160``                 0.459 ns       0.4588 ns    1.109 ns      10,409
``tical_narrow_160``          0.539 ns       0.5403 ns    1.189 ns      17,425
============================  =============  ===========  ============  ==========

"Worst, stage" is the stage's own timing without fill, and "worst, own" is
``scripts/fill_timing.tcl`` on the same layout. ``tical_narrow`` differs by
9 ps. The nets include the clock tree's. In ``tical_narrow_160`` they are a third of
the 51,346 extracted nets, and their wires are 142,000 / 163,000 / 122,000 /
192,000 um on Metal2 / Metal3 / Metal4 / Metal5, a fifth to a third of each
layer's wiring.

Where the cost comes from
-------------------------

On ``tical_narrow_160``'s worst path with fill (``u_main_reset.released`` to
``u_capture.u_write_gate.u_cell/GATE``, 0.302 ns cost) the data path is
0.244 ns slower over its 20 cells, the launch clock gains 0.025 ns more than
the capture clock, and the gate's setup time grows by 0.033 ns with the
slower slew. The largest step is the nand2 that drives
the 570 um net ``_00767_`` (395 + 105 + 69 um of Metal5): its load goes from
82.6 to 103.3 fF and its delay from 0.376 to 0.451 ns. The cost is thus
spread over long wires on Metal4 and Metal5, and the candidates below split
it by layer.

Keeping the fill of the wire's own layer back from 0.42 to 1 um (``s1``)
gains 0.012 ns, because the lateral coupling to fill at the rules' spacing
is a small share. Keeping the layers above and below off the wire (``n1``)
gains 0.134 ns, and the single layers show where it comes from: TopMetal1
over the Metal5 wires (0.085 ns), Metal4 under Metal5 and over Metal3
(0.049 ns) and Metal5 over Metal4 (0.039 ns). Area coupling to the fill on
the next layers is the cost, and it can only be cut by clearing the wire's
outline plus the fill's spacing (0.42 to 3.0 um a side), which takes 1 to 6
um of fill width for each um of critical wire.

Candidates
----------

Each candidate ran the edited stage on a copy of release 1.7's spare-cell
database, then the own extraction and timing at the slow corner. Removed is
the layer's fill area against release 1.7, and density is release 1.7's
global density less the removed area over the layout's area. Each global
minimum must stay met or within 0.5 points of release 1.7's figure, so
``tical_narrow_160`` may reach 35.0% on Metal1, Metal2 and Metal4, 34.3% on
Metal3, 34.0% on Metal5 and 25.0% on TopMetal1. Costs are the worst slack's
and the largest endpoint cost in the window. Distances are in um, and every
layer not named is 0.

``tical_narrow_160`` (release 1.7 cost 0.252 / 0.302 ns):

=====================================  ====================================  ==============
candidate                              removed fill, density                 cost, ns
=====================================  ====================================  ==============
``off``, all 0                         none, release 1.7's fill exactly      0.252 / 0.302
``s05``, same layer 0.5 on Metal1-5    Metal2 4.0k um2, 35.4%;               0.251 / 0.300
                                       Metal3 3.3k, 34.6%
``s1``, same layer 1 on Metal1-5       Metal2 39.9k, 33.6%; Metal3 27.3k,    0.240 / 0.290
                                       33.4%; Metal4 17.2k, 36.7%
``nM1``, next layer Metal1 0.6         Metal1 12.7k, 37.1%                   0.249 / 0.298
``nM2``, next layer Metal2 0.42        Metal2 32.8k, 33.9%                   0.247 / 0.297
``nM3``, next layer Metal3 0.42        Metal3 52.1k, 32.1%                   0.221 / 0.271
``nM4``, next layer Metal4 0.7         Metal4 136.8k, 30.5%                  0.203 / 0.252
``nM5``, next layer Metal5 1           Metal5 42.5k, 32.3%                   0.213 / 0.263
``nTM1``, next layer TopMetal1 3       TopMetal1 153.9k, 19.0%               0.167 / 0.216
``n1``, next layer 1 on Metal1-5       Metal1 18.3k, 36.8%; Metal2 59.5k,    0.118 / 0.168
                                       32.6%; Metal3 82.8k, 30.5%; Metal4
                                       162.5k, 29.2%; Metal5 42.5k, 32.3%
``u1``, both 1 on Metal1-5             as ``n1``, Metal2 74.6k, 31.8%;       0.115 / 0.165
                                       Metal3 88.4k, 30.2%; Metal4 167.4k,
                                       28.9%
=====================================  ====================================  ==============

The other layouts, with their release 1.7 cost first:

=====================================  ====================================  ==============
level and candidate                    removed fill, density                 cost, ns
=====================================  ====================================  ==============
``tical``, release 1.7                 none                                  0.098 / 0.324
``tical``, ``nM1``                     Metal1 11.8k, 37.3%                   0.096 / 0.317
``tical``, ``nM4``                     Metal4 108.7k, 34.2%                  0.070 / 0.233
``tical``, ``nM5``                     Metal5 44.7k, 34.6%                   0.086 / 0.314
``tical``, ``nTM1``                    TopMetal1 111.8k, 21.5%               0.086 / 0.243
``tical``, ``s1``                      Metal2 31.3k, 35.9%; Metal3 27.3k,    0.083 / 0.304
                                       35.9%; Metal4 13.9k, 38.8%
``tical_narrow``, release 1.7          none                                  0.272 / 0.371
``tical_narrow``, ``nM1``              Metal1 11.0k, 37.2%                   0.252 / 0.368
``tical_narrow``, ``nM4``              Metal4 118.7k, 32.3%                  0.153 / 0.244
``tical_narrow``, ``nM5``              Metal5 46.8k, 34.4%                   0.269 / 0.356
``tical_narrow``, ``nTM1``             TopMetal1 124.0k, 20.5%               0.260 / 0.319
``tical_narrow``, ``s1``               Metal2 30.2k, 34.4%; Metal3 23.7k,    0.251 / 0.319
                                       34.5%; Metal4 15.5k, 37.7%
``tical_160``, release 1.7             none                                  0.192 / 0.340
``tical_160``, ``nM1``                 Metal1 10.3k, 37.3%                   0.192 / 0.340
``tical_160``, ``nM4``                 Metal4 114.9k, 33.2%                  0.107 / 0.224
``tical_160``, ``nM5``                 Metal5 33.2k, 33.3%                   0.165 / 0.298
``tical_160``, ``nTM1``                TopMetal1 132.8k, 20.5%               0.094 / 0.236
``tical_160``, ``s1``                  Metal2 29.3k, 35.8%; Metal3 20.1k,    0.176 / 0.323
                                       35.4%; Metal4 14.1k, 38.0%
=====================================  ====================================  ==============

Every next-layer candidate but ``nM1`` takes a layer below what its density
allows, on every layout. ``s1`` keeps the wide layouts above 35% and gains
0.015 and 0.016 ns there, but takes Metal2 and Metal3 of both narrow
layouts below their limits. ``s05`` fits on ``tical_narrow_160`` and gains
0.001 ns. No candidate reaches the budget,
and the one that comes nearest (``u1``, 0.115 ns) removes a quarter of the
fill of Metal2 to Metal4. Removing fill cannot exceed a maximum.

Chosen distances
----------------

``FILL_KEEPBACK_NEXT_LAYER`` keeps Metal1 0.6 um (its fill spacing) off the
critical Metal2 wires above it, and every other distance is 0. Metal1 is the
only layer whose density allows a keep-back on all four layouts (37.1% to
37.3% after it). It removes at most 12.7k um2, 2.0 points of an 800 um
window, whose Metal1 minimum was at least 32.8% in release 1.7, so every
window stays above 25%. Lateral keep-back on the wire's own layer buys little for
its area and does not fit the narrow layouts, and the next-layer keep-back
of Metal2 to TopMetal1 takes 33k to 154k um2, 1.7 to 8 points, where 0.5 to
2.6 points are allowed. Settings of its own for the wide outline
with ``s1`` would gain about 0.015 ns there and still miss the budget, so
one set serves all four layouts. The
window and the budget stay as specified, and the miss stands pending.

Cost per endpoint before and after
----------------------------------

The figures are for the functional mode at the slow corner, each pair
before / after. Before is release 1.7's filled layout, and after is the
stage with the chosen distances. The window counts the endpoints within 0.3
ns of the worst with fill, and over counts those among them that lose more
than 0.10 ns. The endpoints shown are the three with the largest cost
before.

======================  ================  ====================  ================
level                   worst cost, ns    window, over          largest cost, ns
======================  ================  ====================  ================
``tical``               0.098 / 0.096     102, 58 / 99, 51      0.324 / 0.317
``tical_narrow``        0.272 / 0.252     9, 9 / 14, 13         0.371 / 0.368
``tical_160``           0.192 / 0.192     38, 26 / 37, 25       0.340 / 0.340
``tical_narrow_160``    0.252 / 0.249     48, 38 / 49, 39       0.302 / 0.298
======================  ================  ====================  ================

The slack is release 1.7's without and with fill. Every layout fails ``make
fill-cost`` before and after.

On the release layouts (run ``signoff-1.8``, built with these distances and
the ECO stage's slew bound) the worst cost is 0.095 / 0.137 / 0.068 / 0.087
ns and the largest cost on one endpoint 0.160 / 0.362 / 0.173 / 0.178 ns,
with 25 / 53 / 31 / 38 endpoints over the budget; that record lists them.
The slew bound, not the keep-back, took most of the fall (run
``slew-bound-1.8``).

======================  ========================================================  ================  ================
level                   endpoint                                                  slack, ns         cost, ns
======================  ========================================================  ================  ================
``tical``               ``u_fft.u_butterfly.operand_b_im[3]$_DFF_P_/D``           1.292 / 0.968     0.324 / 0.317
                        ``u_fft.u_butterfly.operand_b_re[1]$_DFF_P_/D``           1.196 / 0.927     0.269 / 0.264
                        ``u_peak.entry_bin[4]$_DFF_P_/D``                         1.278 / 1.031     0.248 / 0.242
``tical_narrow``        ``u_fft.u_butterfly.operand_b_im[6]$_DFF_P_/D``           1.227 / 0.856     0.371 / 0.368
                        ``u_fft.u_butterfly.operand_b_im[0]$_DFF_P_/D``           0.963 / 0.630     0.333 / 0.323
                        ``u_readout.u_inverse_dft.odd_sum[2][14]$_DFFE_PP_/D``    0.949 / 0.620     0.329 / 0.305
``tical_160``           ``u_readout.u_inverse_dft.odd_sum[3][4]$_DFFE_PP_/D``     0.869 / 0.529     0.340 / 0.340
                        ``u_readout.cycle[1]$_DFFE_PP0P_/D``                      0.853 / 0.528     0.325 / 0.324
                        ``u_readout.cycle[2]$_DFFE_PP0P_/D``                      0.757 / 0.455     0.303 / 0.301
``tical_narrow_160``    ``u_capture.u_write_gate.u_cell/GATE``                    0.590 / 0.288     0.302 / 0.299
                        ``u_readout.u_inverse_dft.odd_held[21]$_DFFE_PP_/D``      0.722 / 0.490     0.233 / 0.220
                        ``u_readout.u_inverse_dft.odd_held[4]$_DFFE_PP_/D``       0.721 / 0.489     0.232 / 0.224
======================  ========================================================  ================  ================

The shift mode at the slow corner loses as much: 0.175 / 0.228 / 0.303 /
0.252 ns of its worst slack with release 1.7's fill and 0.175 / 0.223 / 0.301
/ 0.251 ns with the chosen distances, mostly on ``u_readout.cycle[*]``. The
budget and ``make fill-cost`` judge the functional mode only, and the stage
chooses its nets from the functional mode.

The fill cost check on release 1.7 (run fill-cost-1.7)
-------------------------------------------------------

``make -f scripts/fill_analysis.mk fill-cost`` ran on release 1.7's filled
and spare-cell layouts (``ANALYSIS_BUILD=/var/cache/tical/final17`` and an
``ANALYSIS_ROOT`` of its own), extracting and timing each anew in 97 to
107 s a layout. It failed on every layout, with 59 / 10 / 27 / 39 costs
above the budget on ``tical`` / ``tical_narrow`` / ``tical_160`` /
``tical_narrow_160``, for example::

    fill-cost: tical func worst setup slack 0.8549 ns without fill, 0.7573 ns with fill, cost 0.0975 ns (budget 0.05 ns)  FAIL
    fill-cost: tical func largest endpoint cost 0.3239 ns on u_fft.u_butterfly.operand_b_im[3]$_DFF_P_/D (budget 0.1 ns)
    fill_compare: FAIL tical: 59 costs exceed the budget

``fill_compare.py cost`` also failed on an endpoint file with a line of
three words and on a missing endpoint file of the layout without fill.

Repeating the fill
------------------

``make -f flow/flow.mk fill-repeat GRADE=160 OUTLINE=tical_narrow`` with the
chosen distances, on the candidate's own build folder, took 20 s and
passed::

    fill-repeat: tical_narrow_160 first 453827 shapes and 17425 nets, again 453827 shapes and 17425 nets
    fill-repeat: PASS the same fill and nets

With every distance 0 the stage gave exactly release 1.7's
``fill_shapes.txt`` of ``tical_narrow_160``. Given its own ``fill_nets.txt``
as ``FILL_NET_LIST``, the stage gave the same fill in 4 s without timing,
and a list that names a net missing from the layout failed::

    fill: FAIL bad_nets.txt:2 names no net of the layout: u_no_such_net

Run times
---------

The stage took 18 to 22 s on two threads, its extraction and timing
included. Extraction with fill took 39 s on four threads and each timing
run 23 to 25 s on one.

Not checked
-----------

* The fill cost budget is missed on all four layouts, and stays pending.
  Meeting it with the 0.65 ns window would take a quarter of the fill of
  Metal2 to Metal4 and TopMetal1's fill over the Metal5 wires.
* The candidates ``nM2``, ``nM3``, ``s05``, ``n1`` and ``u1`` ran on
  ``tical_narrow_160`` only.
* Densities here are computed from the fill areas, on release 1.7's
  databases. The release layouts with the chosen distances went through the
  GDS merge, the density report, the DRC and the sign-off in run
  ``signoff-1.8``, whose record gives their densities and costs.
* A given net list with fewer layers than the wires use, as a metal-only
  change would give, was not run.
