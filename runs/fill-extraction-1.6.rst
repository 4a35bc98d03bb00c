Extraction and timing with fill
===============================

Release 1.6 adds metal fill to every layout, written into the routed
database and its DEF as fill shapes (the DEF's FILLS) on Metal1 to Metal5 and
TopMetal1. The sign-off's extraction does not count these shapes, so its
parasitics, slack and power of a filled layout are those of the same layout
without fill. The project's own extraction, timing and power in
``scripts/fill_analysis.mk`` count the fill, and give the figures below.

Sign-off extraction on a filled layout (run fill-extraction)
------------------------------------------------------------

The sign-off's timing group ran alone on the filled ``tical``, whose
configuration names the filled DEF::

    signoff run signoff/tical.toml --only timing --out build/fill_probe/tical -j 4

It ended SIGNOFF PARTIAL with all 8 timing checks passed, in 166 s. The
filled DEF held 534,001 fill shapes, and the sign-off's own export of the
layout kept them all, but its extractor took exactly as many wires as on the
unfilled layout of release 1.5::

    build/fill_probe/tical/layout/final.def          FILLS 534001 ;
    build/fill_probe/tical/parasitics/*.log          [INFO RCX-0442] 100% of 362965 wires extracted
    build/signoff/tical/parasitics/*.log (1.5)       [INFO RCX-0442] 100% of 362965 wires extracted

Its three SPEF files equal those of release 1.5 line for line, apart from the
date. The chosen net is ``net13664`` (from ``rebuffer13672`` to ``_73040_``
and ``_73039_``), one of the longest Metal2 and Metal3 nets of the layout,
which runs through filled area east of the die's centre:

===================================================  ==============
``net13664``                                         figure
===================================================  ==============
Metal2 / Metal3 / Metal4 wire, um                    178 / 422 / 23
fill shapes within 1 um on the wires' own layers     261
fill shapes overlapping it on the next layer         239
total capacitance at the slow corner, release 1.5    76.116 fF
total capacitance at the slow corner, filled layout  76.116 fF
===================================================  ==============

Every one of the 14 slack figures of the run equals release 1.5's to the
last digit, for example the worst setup slack of the functional mode at the
slow corner (0.879507 ns) and the worst hold slack (0.061175 ns, at the fast
corner). The sign-off therefore does not count the fill.

Extraction with the fill
------------------------

``scripts/fill_parasitics.tcl`` reads the platform's LEFs and the filled DEF
in OpenROAD, the same extractor and timer that the sign-off uses, so that
its figures can be compared with the sign-off's. It turns every fill shape
into special wiring of VSS, so that the capacitance to the fill becomes
ground capacitance. Real fill floats, so this is the most capacitance that
the fill can add. It then extracts with the kit's OpenRCX rules as the
sign-off does (process corner index 0, the cut resistances of the technology
LEF, nominal rules whose capacitance is scaled by 1.12 at the slow and 0.88 at
the fast corner).

The fill as the database holds it is not seen by the extractor. A copy of
the script that left it there took 362,965 wires on the filled ``tical``, as
the sign-off did. As VSS wiring it is seen, and the extractor took 896,966
wires, the 362,965 of the layout without fill and the 534,001 fill shapes.
``net13664`` then has 104.670 fF at the slow corner, 37.5% more than the
76.116 fF without fill. The total capacitance of all nets at the typical
corner rises by 10% to 11%:

====================  ===============  ===============  ==========
level                 no fill, pF      with fill, pF    difference
====================  ===============  ===============  ==========
``tical``             334.6            372.3            +11.3%
``tical_narrow``      339.4            373.5            +10.1%
``tical_160``         332.3            369.4            +11.2%
``tical_narrow_160``  330.1            364.0            +10.3%
====================  ===============  ===============  ==========

Validation against release 1.5
------------------------------

``make -f scripts/fill_analysis.mk fill-validate`` runs the own extraction,
timing and power with the fill left out on the sign-off's own copy of the
layout that it judged (``build/signoff/<level>/layout``), and compares them
with that sign-off. At commit ``ef5d537``, on all four levels of release
1.5, every net has the same total capacitance as in the sign-off's SPEF at
all three corners, and the figures agree:

====================  =====  ==========  ===============  ===============
level                 nets   largest     total power, mW  SRAM power, mW
                             slack       own / sign-off   own / sign-off
                             difference
====================  =====  ==========  ===============  ===============
``tical``             49535  0.001 ps    40.205 / 40.205  18.978 / 18.978
``tical_narrow``      49567  0.001 ps    39.330 / 39.330  18.973 / 18.973
``tical_160``         50740  0           45.616 / 45.616  21.679 / 21.679
``tical_narrow_160``  50707  0           44.904 / 44.904  21.680 / 21.680
====================  =====  ==========  ===============  ===============

The slack covers the worst setup and hold slack of both modes at all three
corners, twelve figures a level. The clock network's power agrees as well
(4.555, 3.894, 4.875 and 4.154 mW).

The timing reads the parasitics before the constraints, whose port budgets
ask for clock arrivals, and again after them, as the sign-off does. The power
needed one change to agree. With the kit's typical SRAM Liberty files, 780
pins behind the SRAMs of ``tical`` kept no activity although the annotation
named them, because the power engine's activity search stops at the clocked
read data arc, and the total came out 0.9% low (39.846 against 40.205 mW).
The power step therefore reads copies in which that arc is combinational.
The timing reads the kit's own files.

Timing and power with fill (run fill-timing-1.6)
------------------------------------------------

``make -f scripts/fill_analysis.mk fill-analysis`` ran at commit ``ef5d537``
for each grade, and again within run ``signoff-1.6`` on the clean build of
commit ``0433f3f``, which gave the same figures and also ``tical_narrow``'s
power. It ran on the filled layouts (534,001, 472,062, 525,596 and 471,068
fill shapes) and the spare layouts that they start from. ``tical_narrow`` is
a layout rebuilt since release 1.5, with a netlist of its own, and the other
three are the layouts of release 1.5. Each cell gives the figure without
fill, then with fill.

===================  ==============  ================  ==============  ====================
functional mode, ns  ``tical``       ``tical_narrow``  ``tical_160``   ``tical_narrow_160``
===================  ==============  ================  ==============  ====================
setup, slow          0.880 to 0.723  0.375 to 0.248    0.609 to 0.398  0.610 to 0.264
setup, typical       2.131 to 2.092  2.200 to 2.164    1.648 to 1.598  1.578 to 1.536
setup, fast          2.809 to 2.784  2.834 to 2.819    2.167 to 2.137  2.100 to 2.076
hold, slow           0.191 to 0.213  0.188 to 0.226    0.227 to 0.249  0.178 to 0.249
hold, typical        0.107 to 0.126  0.111 to 0.132    0.141 to 0.154  0.101 to 0.142
hold, fast           0.061 to 0.070  0.046 to 0.058    0.080 to 0.086  0.047 to 0.061
===================  ==============  ================  ==============  ====================

==============  ==============  ================  ==============  ====================
shift mode, ns  ``tical``       ``tical_narrow``  ``tical_160``   ``tical_narrow_160``
==============  ==============  ================  ==============  ====================
setup, slow     1.800 to 1.570  1.529 to 1.312    1.142 to 0.874  1.764 to 1.642
setup, typical  3.975 to 3.839  3.815 to 3.703    3.210 to 3.066  3.528 to 3.471
setup, fast     5.168 to 5.104  5.089 to 5.021    4.362 to 4.278  4.515 to 4.480
hold, slow      0.191 to 0.213  0.188 to 0.226    0.227 to 0.249  0.178 to 0.249
hold, typical   0.107 to 0.126  0.111 to 0.132    0.141 to 0.154  0.101 to 0.142
hold, fast      0.061 to 0.070  0.046 to 0.058    0.080 to 0.086  0.047 to 0.061
==============  ==============  ================  ==============  ====================

========================  ================  ================  ================  ====================
typical power, mW         ``tical``         ``tical_narrow``  ``tical_160``     ``tical_narrow_160``
========================  ================  ================  ================  ====================
total                     40.205 to 40.619  39.362 to 39.747  45.616 to 46.063  44.904 to 45.313
SRAMs                     18.978 to 18.985  18.974 to 18.979  21.679 to 21.684  21.680 to 21.685
clock network             4.555 to 4.751    3.897 to 4.096    4.875 to 5.082    4.154 to 4.347
logic (total less SRAMs)  21.227 to 21.634  20.389 to 20.768  23.938 to 24.379  23.223 to 23.628
========================  ================  ================  ================  ====================

No endpoint fails in any mode at any corner, with or without fill. The fill
costs 0.13 to 0.35 ns of setup slack at the slow corner of the functional
mode, and the thinnest margin is now ``tical_narrow``'s 0.248 ns, from
``u_readout.group_bin[6]`` to ``u_readout.u_inverse_dft.odd_sum[1][35]``.
``tical_narrow_160`` loses the most (0.347 ns), on ``u_readout.cycle[1]``
to ``u_readout.u_inverse_dft.odd_held[2]``. Hold slack grows by 6 to 70 ps,
as the data paths slow down with the added capacitance. The fill adds 0.41
to 0.45 mW (0.9% to 1.0%) in the three layouts of the first run and 0.38 mW
in ``tical_narrow``, nearly all of it in the logic and about half of
that in the clock network. The SRAMs draw at most 7 uW more.

In the first run ``tical_narrow``'s power was not run. Its rebuilt netlist
has seven repair buffers and delay cells that release 1.5's has not
(``fanout19570``, ``fanout19571``, ``hold19596`` to ``hold19598``,
``load_slew19592`` and ``load_slew19593``), so the activity of the release
1.5 sign-off left 14 pins without activity, and the power step failed. In
run ``signoff-1.6`` the sign-off had simulated the new netlist first, and
the step ran.

Checks seen failing
-------------------

Each check of the analysis was seen to fail on a bad input:

- Extraction with fill of the spare ``tical``, which has no fill, stopped
  with ``fill_parasitics: FAIL the layout holds no fill``.
- A copy of the extraction script that left the fill in the database, run on
  an earlier fill of ``tical`` (538,559 shapes), stopped with
  ``fill-parasitics: FAIL the extractor took '362965' wires with '538559'
  fill shapes``.
- ``tical``'s netlist timed with ``tical_160``'s parasitics stopped with
  ``fill_timing: FAIL 47810 loaded nets have no parasitics``.
- The rebuilt ``tical_narrow`` with the activity of release 1.5 stopped with
  ``fill_power: FAIL 14 of 177000 connected pins have no annotated
  activity``.
- The filled ``tical``'s figures compared with release 1.5's sign-off gave
  ``fill_compare: FAIL 14 figures differ by more than 5 ps or 0.5%``, and its
  SPEF ``FAIL the largest difference exceeds 0.001 fF`` (+47.9 fF on
  ``clknet_leaf_0_clk``).
- The table of grade 140, with ``tical_narrow``'s power missing, printed the
  other figures and ended with ``fill_compare: FAIL 2 figure files are
  missing or unreadable``.

Running the analysis
--------------------

You run the analysis of one grade, both outlines with and without fill, with::

    make -f scripts/fill_analysis.mk fill-analysis GRADE=160

It prints each step as it runs and the table at the end, and fails if any
step or figure is missing. The steps of one level run on their own as
``fill-parasitics``, ``fill-timing`` and ``fill-power`` with ``GRADE``,
``OUTLINE`` (``tical`` or ``tical_narrow``) and ``FILLED=1`` for the filled
layout or ``FILLED=0`` for the spare layout before the fill. Each level and
state has its folder ``build/grade_<GRADE>/fill_analysis/<level>/fill`` or
``spare``, which holds the SPEF of each corner, a figure file and the ten
worst setup paths of each mode and corner under ``timing``, and
``power/power.txt``. ``fill-validate`` and ``fill-net NET=name`` take the
same level settings. The files are remade when a layout, the constraints,
the activity or a script change, so after the narrow layout's next sign-off
you only run ``fill-analysis`` again.

One grade took 343 s (140 MHz) and 361 s (160 MHz) on at most four threads,
with other jobs on the machine. An extraction took 37 to 44 s with fill and
17 to 19 s without, a timing session 25 to 33 s and a power session 30 to
35 s, and ``fill-validate`` 74 to 85 s a level.

What was not checked
--------------------

- The fill is extracted as grounded metal, which bounds its effect from
  above. Floating fill, which OpenRCX cannot extract, gives less.
- The Activ and GatPoly fill and the no-fill marks exist only in the GDS, so
  no extraction here sees them.
- Crosstalk was not analysed, with or without fill.
- The worst setup paths were read only for the slow corner's functional
  mode.
