Sign-off of release 1.6 (run signoff-1.6)
=========================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``0433f3f``. It built both outlines of both grades from the release
1.5 RTL, the two grades side by side on seven threads each, filled every
layout, signed off the filled layouts, ran the own checks of each grade, the
own extraction, timing and power with fill and the repeated fill stage, then
the tone-count check and the simulator runs. It took 88 minutes. Every
sign-off passed, and every own check but one item of the layers check::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 8 passed, 1 failed
    own checks of tical_narrow: 8 passed, 1 failed
    own checks of tical_160: 8 passed, 1 failed
    own checks of tical_narrow_160: 8 passed, 1 failed
    check_layers filled_keepout: FAIL 33 layers below Metal5: pSD 14/0 140 shapes 9.92 um2 ...; NWell 31/0 70 shapes 34.10 um2 ...
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    check_period: PASS 3 views of /work/final16/constraints
    fill-repeat: tical first 534001 shapes, again 534001
    fill-repeat: PASS the same fill
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)

``make signoff`` therefore ended with exit status 1. The failing item is the
same on all four layouts: cells placed against the keep-out's east edge
reach 0.24 um into it with NWell and 0.07 um with pSD. It is a property of
the rows since release 1.0, not of the fill (every fill item of the check
passed), and it stands as an open item (``signoff/pending``, row
``check-layers-keepout``). The other own checks passed on all four layouts:
scan shift, the four-state reset check, clocks, the outline floorplan, the
spares, the pins and die against release 1.4's records, the start of the
fill stage against release 1.5 (``check-fill-start``, which names
``tical_narrow`` as a new implementation), and the density report.

The sign-off's extraction leaves the fill out (run ``fill-extraction``), so
its slack and power below are those of the layouts without fill, and equal
release 1.5's in the three layouts that keep their release 1.5 databases.
The figures with fill come from the own extraction of the same run (record
of the fill, section Timing and power with fill).

=================================  ===============  ================  ===============  ====================
figure                             ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=================================  ===============  ================  ===============  ====================
``clk`` period, ns                 7.142            7.142             6.25             6.25
setup slack, sign-off, ns          +0.880           +0.375            +0.609           +0.610
setup slack with fill, ns          +0.723           +0.248            +0.398           +0.264
hold slack, sign-off, ns           +0.061           +0.046            +0.080           +0.047
hold slack with fill, ns           +0.070           +0.058            +0.086           +0.061
shift setup slack with fill, ns    +1.570           +1.312            +0.874           +1.642
power, sign-off, mW                40.205           39.362            45.616           44.904
power with fill, mW                40.619           39.747            46.063           45.313
placed cells                       50,176           50,256            51,382           51,423
fill shapes in the database        534,001          472,062           525,596          471,068
static IR drop                     0.10%            0.08%             0.09%            0.10%
DRC markers, LVS                   0, clean         0, clean          0, clean         0, clean
DRC time with fill, s              1,457            1,421             1,461            1,382
DRC time of release 1.5, s         1,234            1,146             1,267            1,161
=================================  ===============  ================  ===============  ====================

The DRC times are the sign-off's own, in two runs of the same kind (both
grades side by side on seven threads each); release 1.5's come from its run
``signoff-1.5``. The fill adds 15% to 24% to the DRC run, about 4 minutes a
layout. LVS took 669 to 681 s against 455 to 502 s, and the routing check,
which traces the fill for shorts, 462 to 472 s against 312 to 339 s.

With fill, the worst setup paths at the slow corner are these:

====================  ==========  ==========================================================================
level                 slack, ns   path
====================  ==========  ==========================================================================
``tical``             +0.723      ``u_fft.block_odd`` to ``u_fft.u_butterfly.operand_a_re[12]``
``tical_narrow``      +0.248      ``u_readout.group_bin[6]`` to ``u_readout.u_inverse_dft.odd_sum[1][35]``
``tical_160``         +0.398      ``u_readout.group_bin[7]`` to ``u_readout.u_inverse_dft.odd_sum[1][17]``
``tical_narrow_160``  +0.264      ``u_readout.cycle[1]`` to ``u_readout.u_inverse_dft.odd_held[2]``
====================  ==========  ==========================================================================

Each level's sign-off summary is in ``runs/excerpts/signoff-1.6-LEVEL.rst``,
and ``runs/signoff.csv`` holds the figures that this run recorded.

Not run or not counted: the sign-off's density option (its deck holds the
block to the TopMetal2 minimum), the sign-off's timing and power with fill
(its extraction leaves the fill out), the Activ and GatPoly fill in any
extraction, and crosstalk.
