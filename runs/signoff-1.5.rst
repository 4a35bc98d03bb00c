Sign-off of release 1.5 (run signoff-1.5)
=========================================

This run is ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of
commit ``f70e8d0``. It built both outlines of both grades from the release
1.5 RTL, the two grades side by side on seven threads each, signed off all
four layouts, ran the own checks of each grade, then the tone-count check and
the simulator runs. Everything passed, in 54 minutes::

    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tical_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tical_narrow_160: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of tical: 7 passed, 0 failed
    own checks of tical_narrow: 7 passed, 0 failed
    own checks of tical_160: 7 passed, 0 failed
    own checks of tical_narrow_160: 7 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    check_period: PASS 3 views of /work/final15/constraints
    36 passed, 0 failed                      (make tones-check)
    12 passed, 0 failed                      (make sim)

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv``. The frozen check is not applicable to the wide layouts,
which are judged against their own synthesis (design review, PR-3). The
frozen checks of the narrow layouts held the ports, the logic and the pin
order to the wide layout's netlist after scan stitching, and allowed only
what their exception names, the spare groups' flip-flops::

    PASS  frozen       4 of 4 items passed, 178 s
            note: logic: frozen.except allows 74 changes

(75 in ``tical_narrow_160``.) The final DEFs have the MD5 sums
``ebe0fa6c8b8e874880e6dcb04124a4fd`` (``tical``),
``14d65d73998834bddfc145b07b39e829`` (``tical_narrow``),
``459a9049f322e67b048fe7cd7745da94`` (``tical_160``) and
``4a93086cb3694bbffe4f80fa46ca0635`` (``tical_narrow_160``).

=================================  ===============  ================  ===============  ====================
figure                             ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=================================  ===============  ================  ===============  ====================
``clk`` period, ns                 7.142            7.142             6.25             6.25
setup slack, slow corner, ns       +0.880           +0.040            +0.609           +0.610
hold slack, fast corner, ns        +0.061           +0.043            +0.080           +0.047
shift setup slack, slow, ns        +1.800           +1.550            +1.142           +1.764
port register skew, ns             0.101            0.051             0.060            0.187
longest ``set_max_delay``, ns      7.142            7.142             6.25             6.25
typical clock-pin slew, ps         82.9             112.7             82.4             81.1
static IR drop                     0.10% (1.19 mV)  0.08% (1.00 mV)   0.09% (1.13 mV)  0.10% (1.24 mV)
power over the window, mW          40.205           39.330            45.616           44.904
leakage, typical corner, uW        10.60            10.38             10.53            10.52
placed cells                       50,176           50,268            51,382           51,423
synthesized cells                  42,537           42,537            43,318           43,318
DRC markers, LVS                   0, clean         0, clean          0, clean         0, clean
coverage, lines and branches       100%, 100%       100%, 100%        100%, 100%       100%, 100%
mutants, all and control           96.7%, 90%       96.7%, 90%        96.7%, 90%       96.7%, 90%
=================================  ===============  ================  ===============  ====================

Power against release 1.4, by unit, class and measure, is in run
``power-1.5``. Every layout's logic power is at least 12.2% below release
1.4's, with the SRAM power and the total lower too.

The setup slack of ``tical_narrow`` is the smallest of the four. Its clock
tree is built from inverters (run ``power-1.5``, section Clock trees), and its
worst path runs in the readout's inverse DFT, where the capture register's
clock arrives 0.16 ns before the launch register's. The other three keep
+0.61 ns or more. The 160 MHz layouts gained setup slack over release 1.4
(+0.425 and +0.327 ns then), and the 140 MHz wide layout kept its +0.88 ns.

The control mutants fell from 95% to 90% caught, still above the bar of 70%.
The new survivor holds ``u_fft.window_read`` at 1 in the window port gate's
enable, which opens the gate in every cycle and changes only power. The unit
testbench of that gate kills it (run ``gate-benches``, and the testbench
guide, section Mutant survivors).

The own checks found every layout's pins and die identical to its release 1.4
record, shifted 6,046 bits through the eight chains (854 or 855 flip-flops in
each main-domain chain, 66 in the ring chain) with all 14 clock gates taking
their test enable from ``scan_en``, found no control output unknown after
reset at each layout's own period, and counted 70 complete spare groups of
1,400 cells in each wide layout. The clock check held every layout's SRAM
clock pins ahead of the register mean, at the slow corner:

============================  =============  ================  =============  ====================
slow corner, ns               ``tical``      ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
============================  =============  ================  =============  ====================
register insertion            1.534-1.670    1.239-1.387       1.427-1.543    1.456-1.699
SRAM lead on the mean         0.623-0.711    0.676-0.756       0.656-0.699    0.584-0.757
============================  =============  ================  =============  ====================

The capture SRAMs of ``tical_narrow_160`` lead the register mean by 0.584 ns,
0.044 ns less than the least lead of release 1.4 (0.628 ns in ``tical_160``,
run ``own-checks-160``). Their read and hold paths pass sign-off at every
corner.

The worst path of each mode and corner and the congestion of each layout are
in ``runs/excerpts/signoff-1.5-tical.rst`` and its three siblings, written by
``make layout-report`` from this run's parasitics. ``make group-paths``, which times
the final layout with the router's timer and this run's slow-corner
parasitics, gave the worst path of each unit group of ``tical``: the
readout's inverse DFT at +0.878 ns, the SRAM reads at +0.902 ns, the
``coef_ready`` enable at +0.971 ns and the butterfly multiply at +1.054 ns.
The sign-off's own port check gives ``coef_ready`` +0.933 ns in ``tical``.

``make layout-image`` drew ``doc/layout.png`` and the four layouts'
pictures from this run's final DEFs. In both wide layouts the capture logic
lies in the channel between the capture SRAMs above the keep-out, the FFT and
the peak search fill the north-west between the window SRAM and the west
edge, the readout lies along the stage banks and down the east side, and the
solver fills the south and the middle. The coefficient registers sit inside
the solver's area, east of the middle, and the register file beside the
window SRAM. The 70 spare groups stand on their grid in both.

Not run here: the hand-off views (run ``handoff-1.5``) and the release bars
(run ``release-1.5``).
