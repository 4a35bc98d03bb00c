Release notes
=============

Lauter-TICAL is handed to chip integration as a hard macro in two outlines,
the wide ``tical`` and the narrow ``tical_narrow``, and since release 1.4 in
two speed grades, 140 MHz and 160 MHz. Both outlines are delivered until the
floorplan owner approves the outline change for the east neighbour. Release
1.11 is the current release.


Release 1.11
------------

Release 1.11 makes the ECO stage's power recovery work, which brings
``tical_narrow``'s logic and total power under release 1.7's figures. The
figures come from commit ``bdcd6d1``, which run ``signoff-1.11`` rebuilt
from a clean clone; run ``power-1.11`` holds the cause, the probes and the
attempts on ``tical_narrow_160``'s clock network.

What changed
~~~~~~~~~~~~

- The router takes a power recovery back whole when the worst slack of all
  endpoints ends lower than it began, and in ``tical_narrow`` a handshake
  crossing (+0.513 ns against its bound) was that worst slack: aimed below
  it the recovery was taken back, aimed above it the crossing missed the aim
  and nothing was sized. The ECO stage now excepts the two crossing
  endpoints for the recovery alone, sets their bounds again afterwards from
  the constraints that the session wrote, and stops if a crossing's slack
  moved by more than 0.05 ns.
- The recovery saves area, not power: with the crossings excepted it sized
  172 flip-flops up to drive 2 to size their logic down, and the logic power
  rose. The registers are now kept out of it, and the stage first sizes each
  flip-flop of a larger drive to drive 1 where all its pins keep the aim (87
  of 87 in ``tical_narrow``).
- ``tical``, ``tical_160`` and ``tical_narrow_160`` have no slack above their
  aims, take neither step, and are the same layouts as in release 1.10.

What did not change
~~~~~~~~~~~~~~~~~~~

The RTL, ports, registers, pins, die, SRAM positions, grid, keep-out and its
clearance, the constraints, the trees, the margins and the fill rules are
those of release 1.10. The testbench, its cases and the limits are locked
and unchanged. Each LEF's size, pins and obstructions equal release 1.4's
records.

Timing and power with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ===============  ================  ===============  ====================
figure                             ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=================================  ===============  ================  ===============  ====================
setup slack with fill, ns          +0.332           +0.284 (+0.511)   +0.378           +0.334
hold slack with fill, fast, ns     +0.082           +0.083 (+0.077)   +0.076           +0.089
power with fill, mW                39.700           39.661 (39.704)   45.781           45.540
SRAM power with fill, mW           18.974           18.976 (18.977)   21.674           21.679
clock network with fill, mW        4.070            4.100 (4.091)     4.682            4.461
logic power with fill, mW          20.726           20.685 (20.727)   24.107           23.861
headroom on the logic aim, mW      1.036            0.803 (0.761)     0.525            0.829
=================================  ===============  ================  ===============  ====================

``tical_narrow``'s release 1.10 figures are in parentheses; the other three
layouts are release 1.10's, byte for byte. Release 1.8's power targets
(release 1.7's figures) are met in every layout; ``tical_narrow``'s logic
and total power are 0.021 and 0.024 mW below them, less than the spread
between builds. ``tical_narrow_160``'s clock network still draws 4.461 mW
against release 1.8's 4.381 mW. ``tical_narrow``'s worst slack with fill is
now a clock path; release 1.10's was a handshake crossing.

Runs
~~~~

=========================  ==============================================================
run                        result
=========================  ==============================================================
``power-1.11``             why the recovery sized nothing, the probes that showed it
                           sizing flip-flops up, the changed stage on release 1.10's
                           databases, three clock-tree measures on ``tical_narrow_160``,
                           none lower
``signoff-1.11``           SIGNOFF PASS on all four filled layouts of ``bdcd6d1``, exit
                           0, every own check passing but the fill cost (pending); a
                           first build lost the crossings' bounds after the recovery
``handoff-1.11``           views of all four pass their checks (40, 42, 40, 42); netlists
                           proved equal; models within 8.7 ps; LEF as release 1.4
``release-1.11``           ``--release``: SIGNOFF PASS on all four, record 18 of 18
=========================  ==============================================================

Open items
~~~~~~~~~~

- ``tical_narrow_160``'s clock network, 4.461 mW against 4.381 mW (pending
  row ``clock-tical_narrow_160``): a tree of inverters drew 4.664 mW and a
  tree without the non-default rule 4.477 mW; the ``ring_clk`` tree runs
  about 1 mm from its pin to the ring registers.
- The fill's cost stays over its budget in every layout (pending row
  ``fill-cost``): up to 0.166 ns on the worst slack against 0.05 ns, and up
  to 0.320 ns on one endpoint against 0.10 ns.
- The sign-off's extraction still leaves the fill out, tried again on this
  release's ``tical_narrow`` (pending row ``fill-extraction``).
- Metal3 of ``tical_narrow_160`` is 34.83%, below the 35% global minimum and
  reported.
- The extra case runs outside the sign-off, which judges the locked bench
  alone.
- Carried from earlier releases: GatPoly unmarked, Metal5 straps only over
  SRAMs and ring, three mutant survivors, saturation branch excluded, the
  exact 2/3 clock ratio, SG-3, LEF antenna data listed only, power measured
  without glitches, the fuse-bank stand-in without ThickGateOx or
  PWell:block.

Tests added after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, layouts and views are release 1.11's; only the tests changed.

- Extra case ``twiddle`` (tests' README, section Extra cases): full-scale
  tones at bins 9, 119, 137 and 247 in turn, run as the bench's run
  ``images`` at 16 and 24 tones in CI. It fails when the sine of the twiddle
  table's entry 9 is one LSB high (72 and 40 failed checks), a fault that all
  twelve runs of the bench pass (run ``twiddle-case``).
- 150 of the 258 one-LSB errors of the table's first octant, in 44 entries,
  change no case's expected data, so the bench cannot show them (run
  ``twiddle-faults``, ``tests/twiddle_faults.py``). They are listed, not
  tested.


Release 1.10
------------

Release 1.10 keeps only the bin-256 logic that decides and builds all four
layouts again, which brings ``tical_narrow_160``'s placement density back
under the floorplan check's 65% and ``make signoff`` back to a clean exit.
The figures come from commit ``0933973``, which run ``signoff-1.10-final``
rebuilt from a clean clone; run ``signoff-1.10`` holds the release's first
build and the second, whose measures were withdrawn.

What changed
~~~~~~~~~~~~

- Bin 256 of a real input is real: every butterfly on its path multiplies by
  the twiddle factor 1, so its imaginary part is exactly 0 and its magnitude
  estimate is ``|re|``. The peak search now compares ``|re|`` of the first
  stage-9 butterfly's second output with ``16 * OFFSET_LIMIT`` in the cycle
  that bin 0 streams, with no register. Release 1.9's imaginary input, its
  absolute-value registers, the comparison of the parts, the magnitude
  adders and the level and valid registers are gone; the function and the
  specification's rule (bins 1 to 256) are unchanged. The 140 MHz netlist has
  59 synthesized cells more than release 1.8's (647 in release 1.9), the
  160 MHz one 175 (427). The model test ``test_bin_256_is_real`` checks that
  bins 0 and 256 of real inputs have imaginary parts of 0.
- The extra case ``nyquist`` moved to ``tests/cases/nyquist``, a folder that
  no bench run uses. It fails 13 of 2,779 checks on release 1.8's RTL and
  passes now (run ``nyquist-case-1.10``).
- The ECO stage counts each output port's hold budget from the fast
  corner's early clock arrival of its reference pin, as the sign-off does;
  the router counted it from the late arrival less the reconvergence credit,
  up to 0.05 ns apart, and ``tical_160``'s ECO correlation failed (design
  review EC-1, run ``signoff-1.10``).
- ``tical_narrow`` repairs to 0.39 ns above the clock, 0.2 ns plus this
  release's fill cost on its worst slack, 0.135 ns, plus 0.05 ns.
- The scripts and patches of release 1.1's functional ECO, release 1.2's
  spares and release 1.3's metal-only change are back in the tree, under
  ``retired/`` and ``tools/retired/``, as they stood at commit ``3b6288e``
  where they run; nothing in the build or CI reads them.

What did not change
~~~~~~~~~~~~~~~~~~~

The ports, registers, pins, die, SRAM positions, grid, keep-out and its
clearance, the constraints, the trees' settings, the other layouts' margins
and the fill rules are those of release 1.9. The testbench, its cases and
the limits are locked and unchanged. Each LEF's size, pins and obstructions
equal release 1.4's records.

Timing and power with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ===============  ================  ===============  ====================
figure                             ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=================================  ===============  ================  ===============  ====================
placement density                  57.3% (57.9%)    64.1% (64.5%)     58.1% (58.8%)    64.4% (65.3%)
setup slack with fill, ns          +0.332 (+0.387)  +0.511 (+0.235)   +0.378 (+0.337)  +0.334 (+0.447)
hold slack with fill, fast, ns     +0.082 (+0.087)  +0.077 (+0.088)   +0.076 (+0.082)  +0.089 (+0.088)
power with fill, mW                39.700 (39.973)  39.704 (40.034)   45.781 (46.039)  45.540 (45.679)
SRAM power with fill, mW           18.974 (18.979)  18.977 (18.976)   21.674 (21.699)  21.679 (21.683)
clock network with fill, mW        4.070 (4.139)    4.091 (4.230)     4.682 (4.889)    4.461 (4.686)
logic power with fill, mW          20.726 (20.994)  20.727 (21.058)   24.107 (24.340)  23.861 (23.996)
headroom on the logic aim, mW      1.036 (0.768)    0.761 (0.430)     0.525 (0.292)    0.829 (0.694)
=================================  ===============  ================  ===============  ====================

Release 1.9's figures are in parentheses; the record of run
``signoff-1.10-final`` gives the rest. Release 1.8's power targets (release
1.7's figures) are met in every layout but two figures: ``tical_narrow``'s
logic and total power are 0.021 and 0.019 mW above release 1.7's, and
``tical_narrow_160``'s clock network draws 4.461 mW against release 1.8's
4.381 mW. The 160 MHz layouts' SRAM power, over in release 1.9, is met.

Runs
~~~~

=========================  ==============================================================
run                        result
=========================  ==============================================================
``nyquist-case-1.10``      the extra case from ``tests/cases`` fails on release 1.8's RTL
                           and passes now; the model test fails on a wrong twiddle
``signoff-1.10``           first build: SIGNOFF PASS, every floorplan check passes,
                           ``tical_160``'s ECO correlation fails, two power misses; the
                           second build's measures (a repair before the power recovery,
                           a 0.25 ns tree in ``tical_narrow_160``) withdrawn
``signoff-1.10-final``     SIGNOFF PASS on all four filled layouts of ``0933973``, every
                           own check passing but the fill cost (pending)
``handoff-1.10``           views of all four pass their checks (40, 42, 40, 42); netlists
                           proved equal; models within 8.7 ps; LEF as release 1.4
``release-1.10``           ``--release``: SIGNOFF PASS on all four, record 18 of 18
=========================  ==============================================================

Open items
~~~~~~~~~~

- ``tical_narrow``'s logic and total power, 20.727 and 39.704 mW against
  release 1.7's 20.706 and 39.685 mW (pending row ``power-1.7``). The ECO
  stage's power recovery sized no cell in this release's layouts at any aim
  tried, for a cause not found, and the layout keeps +0.511 ns of setup slack
  with fill that a working recovery could give back.
- ``tical_narrow_160``'s clock network, 4.461 mW against 4.381 mW (pending
  row ``clock-tical_narrow_160``); a 0.25 ns tree drew more.
- The fill's cost stays over its budget in every layout (pending row
  ``fill-cost``): up to 0.166 ns on the worst slack against 0.05 ns, and up
  to 0.266 ns on one endpoint against 0.10 ns.
- The sign-off's extraction still leaves the fill out, tried again on this
  release's ``tical`` (pending row ``fill-extraction``).
- Metal3 of ``tical_narrow_160`` is 34.83%, below the 35% global minimum and
  reported.
- The extra case runs outside the sign-off, which judges the locked bench
  alone.
- Carried from earlier releases: GatPoly unmarked, Metal5 straps only over
  SRAMs and ring, three mutant survivors, saturation branch excluded, the
  exact 2/3 clock ratio, SG-3, LEF antenna data listed only, power measured
  without glitches, the fuse-bank stand-in without ThickGateOx or
  PWell:block.


Release 1.9
-----------

Release 1.9 mends the offset flag, which missed a tone exactly at bin 256
(fs/2), and makes the stated ``clk`` range true of the delivered layouts. All
four layouts are built again from the new RTL and constraints, signed off,
handed off and released. The figures come from commit ``86d7b0e``, which run
``signoff-1.9-final`` rebuilt from a clean clone; run ``signoff-1.9`` holds
the release's first builds, at a 0.8 ns bound.

What changed
~~~~~~~~~~~~

- The peak search now takes bin 256, the second output of the first stage-9
  butterfly, beside bin 0, and raises the offset flag when its magnitude
  estimate exceeds ``16 * OFFSET_LIMIT``, as for bins 64, 128 and 192. A
  tone exactly at fs/2 was accumulated into the offset group before and sent
  out as channel offsets of ``o[c] + A cos(p) (-1)^c``; the flag now skips
  the group, RESULT bit 0 reads 0, and the last offsets are sent again. The
  reference model and the specification's rule (bins 1 to 256, section Peak
  search) follow. The committed cases are unchanged. The extra case
  ``nyquist`` (``make extra-cases``, in CI) fails 13 of 2,779 checks on the
  release 1.8 RTL and passes now (run ``nyquist-case-1.9``, design review
  R2-2).
- The constraints bound the request and the acknowledge crossing of the
  register ring at 1.25 ns each, so three ``clk`` periods of 12.5 ns and both
  crossings fit into two ``ring_clk`` periods in every layout that passes
  sign-off. The longest ``clk`` period is 12.5 ns (80 MHz) in every layout.
  Releases 1.5 to 1.8 stated 12.8 ns for three layouts from release 1.5's
  measured delays, which no later run checked (design review CK-1). At a
  0.8 ns bound (12.8 ns) the crossings ended at +0.065 to +0.102 ns with
  fill, below the 0.2 ns that every path keeps (run ``signoff-1.9``). In
  release 1.9 they take 1.35 to 1.44 ns together at the slow corner.
- The ECO stage judges its margin without the two handshake crossings, whose
  slack is taken against their own bound; judged with them, it left out the
  power recovery and ran every repair round.
- The hand-off reports each layout's clock arrivals, SRAM clock lead and
  handshake crossings (step ``handoff-clocks``), and ``make clock-figures``
  writes the integration notes' clock and timing-model tables from the
  delivered layouts (run ``handoff-1.9``), which had been release 1.5's.
- The interface description and the specification state the points that
  were left open: bytes past a frame's fourth are forwarded, bits outside a
  field and WINDOW_DATA_HIGH read 0, TONE_BIN reads 0 for a TONE_SELECT
  outside 1 to TONES, only a change of RUN from 0 to 1 starts the engine,
  a halted averaging run goes on, the exact re-arm cycle of the capture,
  what each reset does to an acknowledged access, to posted data and to a
  pending DROPPED, and that ``rst_n`` clears the last results. The
  specification's survey sentence and release 1.1's note on a word too many
  are corrected.

What did not change
~~~~~~~~~~~~~~~~~~~

The ports, registers, pins, die, SRAM positions, grid, keep-out and its
clearance, the trees' settings, the repair margins and the fill rules are
those of release 1.8. The testbench, its cases and the limits are locked
and unchanged. Each LEF's size, pins and obstructions equal release 1.4's
records.

Timing and power with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ===============  ================  ===============  ====================
figure                             ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=================================  ===============  ================  ===============  ====================
setup slack with fill, ns          +0.387 (+0.463)  +0.235 (+0.281)   +0.337 (+0.394)  +0.447 (+0.514)
hold slack with fill, fast, ns     +0.087 (+0.075)  +0.088 (+0.090)   +0.082 (+0.086)  +0.088 (+0.086)
power with fill, mW                39.973 (40.383)  40.034 (39.682)   46.039 (45.267)  45.679 (45.189)
SRAM power with fill, mW           18.979 (18.982)  18.976 (18.977)   21.699 (21.683)  21.683 (21.679)
clock network with fill, mW        4.139 (4.705)    4.230 (4.171)     4.889 (4.320)    4.686 (4.381)
logic power with fill, mW          20.994 (21.401)  21.058 (20.705)   24.340 (23.583)  23.996 (23.510)
headroom on the logic aim, mW      0.768 (0.361)    0.430 (0.783)     0.292 (1.049)    0.694 (1.180)
=================================  ===============  ================  ===============  ====================

Release 1.8's figures are in parentheses; the record of run
``signoff-1.9-final`` gives the rest. Every layout keeps 0.2 ns of setup
slack with fill, hold at the fast corner and 0.2 mW of headroom on the
release 1.5 power aim. The new RTL, synthesis and placements moved the
power by up to 0.77 mW. Release 1.8's power targets are met in ``tical``
only: ``tical_narrow``'s logic and total and the 160 MHz layouts' SRAM power
are above release 1.7's, and ``tical_narrow_160``'s clock network is above
release 1.6's. No attempt was made on them in this release.

Runs
~~~~

=======================  ==============================================================
run                      result
=======================  ==============================================================
``nyquist-case-1.9``     the extra case fails on the release 1.8 RTL and passes now
``signoff-1.9``          two stopped tries; at a 0.8 ns bound SIGNOFF PASS, crossings
                         +0.065 to +0.102 ns with fill
``signoff-1.9-final``    SIGNOFF PASS on all four filled layouts of ``86d7b0e``; one own
                         check fails (``tical_narrow_160``'s placement density)
``handoff-1.9``          views of all four pass their checks; LEF as release 1.4
``release-1.9``          ``--release``: SIGNOFF PASS on all four
=======================  ==============================================================

Open items
~~~~~~~~~~

- ``tical_narrow_160``'s placed cells take 65.3% of the area outside the
  keep-out and halos, over the floorplan check's 65%, so ``make signoff``
  exits with status 2 (pending row ``floorplan-density-tical_narrow_160``).
- Power against release 1.8's targets (pending rows ``power-1.7`` and
  ``clock-tical_narrow_160``), above.
- The fill's cost stays over its budget in every layout (pending row
  ``fill-cost``): 0.107 to 0.170 ns on the worst slack against 0.05 ns, and
  up to 0.287 ns on one endpoint against 0.10 ns.
- The sign-off's extraction still leaves the fill out, tried again on this
  release's ``tical`` (pending row ``fill-extraction``).
- Metal5 of ``tical_160`` is 34.78%, below the 35% global minimum and
  reported.
- The imaginary-major arm of bin 256's magnitude estimate is reached by no
  run, since bin 256 of a real input is real up to rounding; the sign-off's
  coverage lists it. The extra case runs outside the sign-off, which judges
  the locked bench alone.
- Carried from earlier releases: GatPoly unmarked, Metal5 straps only over
  SRAMs and ring, three mutant survivors, saturation branch excluded, the
  exact 2/3 clock ratio, SG-3, LEF antenna data listed only, power measured
  without glitches, the fuse-bank stand-in without ThickGateOx or
  PWell:block.


Release 1.8
-----------

Release 1.8 builds all four layouts again with new clock trees, a power
recovery in the ECO stage, and an ECO stage whose timing agrees with the
sign-off's. It keeps the metal fill back from the critical nets where the
density rules allow it, and runs the kit's DRC on the block with a fuse-bank
stand-in drawn in the keep-out. The RTL, function, pins, keep-out clearance
and abstracts are those of release 1.7. The figures come from commit
``a786c4f``, which run ``signoff-1.8-final`` rebuilt from a clean clone; run
``signoff-1.8`` is the first passing build of the release (commit
``f3bb45f``).

What did not change
~~~~~~~~~~~~~~~~~~~

No RTL, constraint or port changed, and the testbench, its cases and the
limits are those of release 1.7. The die, core, SRAM positions, grid, pins,
keep-out and its clearance stay those of release 1.7, and each LEF's size,
pins and obstructions equal release 1.4's records. Each grade's synthesis is
that of release 1.7.

What changed
~~~~~~~~~~~~

- Every tree aims at 0.20 ns of slew at the slow corner in place of
  0.15 ns, ``tical_narrow``'s inverter tree too (run ``power-1.8``).
  Release 1.7's 160 MHz trees had grown deeper than release 1.6's, and
  every register followed the later SRAM branches by the 0.7 ns lead,
  with larger cells and twice the padding (run ``tree-1.8``). The clock
  network with fill now draws 4.705, 4.171, 4.320 and 4.381 mW against
  release 1.6's 4.751, 4.096, 5.082 and 4.347 mW and release 1.7's 4.735,
  4.090, 5.247 and 5.434 mW (design review, TF-2).
- The ECO stage extracts the layout with the sign-off's extractor in a
  session of its own, holds scan_en at 0 as the sign-off's functional mode
  does, and picks the port budgets' reference pins again on the extracted
  wires. Its worst setup and hold of the functional mode at the slow and
  fast corners agree with the sign-off within 0.01 ns in all four layouts;
  release 1.7's 0.096 ns in ``tical_160`` came from the router's own
  extractor, which read 3.6% more capacitance (run ``eco-correlation``).
- The ECO stage recovers power: it sizes cells down and takes out
  setup-repair buffers on paths above the margin plus 0.05 ns, never a hold
  buffer, a clock network cell or a port buffer, then repairs hold with
  0.02 ns on the functional and the scan paths, and setup again in a later
  round where new routes took a layout below its margin (TF-3). The router
  takes a recovery back whole when one endpoint ends under its aim, which
  left three layouts of run ``signoff-1.8`` unrecovered; the stage tries
  such a recovery again 0.01 ns higher and leaves it out where the worst
  slack is not above the aim, as in the two 160 MHz layouts. ``tical``
  gives 0.095 mW back (run ``power-1.8``).
- The ECO stage mends every data net whose slew at the slow corner exceeds
  about a tenth of the clock period (0.70 ns at 140 MHz, 0.62 ns at
  160 MHz), before and after the power recovery. The first clean build had
  a buf_1 and an o21ai_1 on long wires at 0.9 to 1.8 ns, where the fill took
  0.53 ns from one endpoint and left ``tical_160`` at +0.168 ns with fill
  (run ``slew-bound-1.8``).
- The repairs aim 0.2 ns plus the largest fill cost measured on one endpoint
  with the slew bound, plus 0.05 ns, above the clock: 0.50 and 0.45 ns in
  ``tical`` and ``tical_160``; ``tical_narrow_160`` keeps 0.65 ns, since at
  0.45 ns its reset net left it 0.0004 ns below the floor with fill.
  ``tical_narrow`` aims 0.40 ns, 0.2 ns plus the fill's cost on its worst
  slack plus 0.05 ns, which with its tree brought its power to release
  1.7's (run ``power-1.8``).
- The fill stage times the layout without fill and keeps fill back from the
  nets of every path within 0.65 ns of the worst slack. Only Metal1 can be
  kept back (0.6 um from the critical Metal2 wires) without taking a layer
  below its density allowance (TF-4, run ``fill-keepback-1.8``). The nets go
  to ``fill_nets.txt`` and into the hand-off, and a given list replaces the
  timing for a later metal-only change (TF-5). The fill analysis prints each
  endpoint's fill cost and holds it to a budget, which every layout misses
  (pending row ``fill-cost``, TF-1).
- The own checks add the kit's DRC of each filled layout merged with a
  fuse-bank stand-in (``check-fuse-bank``), and ``make signoff`` compares the
  ECO stage's timing with each sign-off (``eco-correlation``).

Timing and power with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ===============  ================  ===============  ====================
figure                             ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=================================  ===============  ================  ===============  ====================
setup slack with fill, ns          +0.463 (+0.757)  +0.281 (+0.620)   +0.394 (+0.266)  +0.514 (+0.288)
fill's cost on the worst slack     0.119 (0.098)    0.184 (0.272)     0.070 (0.192)    0.100 (0.252)
hold slack with fill, fast, ns     +0.075 (+0.037)  +0.090 (+0.086)   +0.086 (+0.087)  +0.086 (+0.079)
power with fill, mW                40.383 (40.488)  39.682 (39.685)   45.267 (46.283)  45.189 (46.262)
SRAM power with fill, mW           18.982 (18.982)  18.977 (18.979)   21.683 (21.685)  21.679 (21.681)
clock network with fill, mW        4.705 (4.735)    4.171 (4.090)     4.320 (5.247)    4.381 (5.434)
logic power with fill, mW          21.401 (21.506)  20.705 (20.706)   23.583 (24.597)  23.510 (24.580)
headroom on the logic aim, mW      0.361 (0.256)    0.783 (0.782)     1.049 (0.035)    1.180 (0.110)
=================================  ===============  ================  ===============  ====================

Release 1.7's figures are in parentheses; the record of run
``signoff-1.8-final`` gives the rest. Every layout keeps 0.2 ns of setup
slack with fill, hold at the fast corner and 0.2 mW of headroom on the
release 1.5 power aim. The 160 MHz layouts draw about 1 mW less than in
release 1.7. Every logic, SRAM and total figure is at or below release
1.7's but ``tical``'s SRAM power, 0.0002 mW above it (18.981794 against
18.981593 mW, release 1.7 rebuilt in run ``power-1.8``); ``tical_narrow``
meets its logic and total by 0.001 and 0.003 mW, within the 0.1 mW spread
between builds. ``tical_narrow_160``'s clock network stays 0.034 mW above
release 1.6's.

Runs
~~~~

=======================  ==============================================================
run                      result
=======================  ==============================================================
``tree-1.8``             release 1.7's power by class, the trees' cause, measures estimated before the build
``fill-keepback-1.8``    keep-back table on release 1.7's layouts; only Metal1 fits its density allowance
``fill-cost-1.7``        the fill-cost check fails on release 1.7's fill
``eco-correlation``      ECO timing within 0.01 ns of the sign-off; release 1.7's method fails
``fuse-bank-drc``        no DRC marker between the block and the stand-in on release 1.7's layouts
``fuse-bank-faults``     release 1.6's GDS and an nBuLay grown 0.5 um fail
``slew-bound-1.8``       first clean build: ``tical_160`` +0.168 ns with fill; the ECO slew bound
``signoff-1.8``          SIGNOFF PASS on all four filled layouts (commit ``f3bb45f``)
``handoff-1.8``          views of the layouts of ``signoff-1.8``; LEF as release 1.4
``release-1.8``          ``--release`` on the layouts of ``signoff-1.8``
``power-1.8``            attempts on ``tical_narrow``'s power; the power recovery taken back whole
``signoff-1.8-final``    SIGNOFF PASS on all four filled layouts of ``a786c4f``; own checks 9 of 9 each
``handoff-1.8-final``    views of all four pass their checks; LEF as release 1.4
``release-1.8-final``    ``--release``: SIGNOFF PASS on all four
=======================  ==============================================================

Open items
~~~~~~~~~~

- The fill's cost stays over its budget in every layout (pending row
  ``fill-cost``): 0.070 to 0.184 ns on the worst slack against 0.05 ns, and
  up to 0.333 ns on one endpoint against 0.10 ns.
- ``tical_narrow_160``'s clock network is 0.034 mW above release 1.6's
  (pending row ``clock-tical_narrow_160``); ``tical``'s SRAM power is 0.0002
  mW above release 1.7's (pending row ``power-1.7``).
- The sign-off's extraction still leaves the fill out, tried again on this
  release's ``tical`` (pending row ``fill-extraction``).
- Three global density minimums are reported, not met: Metal5 34.99% in
  ``tical_160``, Metal3 34.91% and Metal5 34.97% in ``tical_narrow_160``,
  each within 0.5 points of release 1.7's.
- ``tical_narrow``'s setup slack with fill, +0.281 ns, is the thinnest of
  the four, and its power meets release 1.7's by 0.001 mW only because the
  build repeats exactly.
- The fuse-bank stand-in holds no ThickGateOx or PWell:block shapes.
- Carried from earlier releases: GatPoly unmarked, Metal5 straps only over
  SRAMs and ring, three mutant survivors, saturation branch excluded, the
  exact 2/3 clock ratio, SG-3, LEF antenna data listed only, power measured
  without glitches, ``clk`` bounds at a 50 MHz ``ring_clk`` derived.


Release 1.7
-----------

Release 1.7 corrects the floorplan around the fuse bank's keep-out. Every
layout of releases 1.0 to 1.6 started its rows at the keep-out's east edge,
so the cells there reached 0.24 um into the keep-out with NWell and 0.07 um
with pSD. In release 1.7 no shape of the block below Metal5 lies in the
keep-out, and every such shape keeps its layer's clearance from the kit's
rules, so that a fuse bank may be drawn up to the keep-out edge. All four
layouts are placed and routed again. The RTL, function, pins and abstracts
are those of release 1.6. The figures come from commit ``19b6bc3``, which run
``signoff-1.7`` rebuilt from a clean clone.

What did not change
~~~~~~~~~~~~~~~~~~~

No RTL, constraint or port changed, and the testbench, its cases and the
limits are those of release 1.6. The keep-out (364.32 x 287.28 um at the die
origin), the die, core, SRAM positions, grid and every pin stay those of
release 1.4, and each LEF's size, pins and obstructions equal release 1.4's
records. Each grade's synthesis is that of release 1.6.

What changed
~~~~~~~~~~~~

- The floorplan keeps the cells and rows 2.88 um (six sites) east of the
  keep-out and one row (3.78 um) above it, with a placement blockage strip
  beside the keep-out, and blocks Metal1 to Metal4 in 0.42 um strips along
  its east and north edges (floorplan guide, section Keep-out clearance;
  design review, KO-1 and KO-2). Each layer's clearance is the largest of
  the kit's spacings to a foreign shape, NWell's 2.20 um from NBL.d the
  largest, and the rows' clearance adds the cells' largest NWell overhang,
  0.30 um in ``sg13g2_slgcp_1``. ``make keepout-clearance`` derives both
  again from the kit in CI.
- The layers check holds every layer below Metal5, wells, implants and
  buried layers included, out of the keep-out grown by that layer's
  clearance, and every cell out of the rows' clearance; it fails on release
  1.6's GDS and on shapes placed inside a clearance (run ``keepout-faults``).
  The pending row ``check-layers-keepout`` is gone, and ``make signoff``
  ends with exit status 0.
- All four layouts are new implementations with their own netlists,
  equivalence proofs, views and power figures: the wide layouts from their
  floorplan, the narrow ones from the new wide scan-stitched databases of
  the same grade. ``check-fill-start``, which held three layouts to release
  1.5's final DEFs, is retired (KO-3).
- The repairs aim 0.2 ns plus release 1.6's fill cost above the clock: 0.40,
  0.35, 0.45 and 0.55 ns for ``tical``, ``tical_narrow``, ``tical_160`` and
  ``tical_narrow_160`` (KO-4). The ECO stage repairs setup to the same
  margin on wires extracted as the sign-off extracts them, and hold with
  0.02 ns. A wider fill spacing beside the critical nets was not tried (run
  ``signoff-1.7``, section Choice of the fill remedy).
- The spare plan takes places with room but no gap for the group's
  flip-flop where no other place reaches a logic cell, which the new
  ``tical_narrow`` needed at the capture channel's west end.

Timing and power with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ===============  ================  ===============  ====================
figure                         ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=============================  ===============  ================  ===============  ====================
setup slack, ns                +0.757 (+0.723)  +0.620 (+0.248)   +0.266 (+0.398)  +0.288 (+0.264)
hold slack, fast corner, ns    +0.037 (+0.070)  +0.086 (+0.058)   +0.087 (+0.086)  +0.079 (+0.061)
total power, mW                40.488 (40.619)  39.685 (39.747)   46.283 (46.063)  46.262 (45.313)
SRAM power, mW                 18.982           18.979            21.685           21.681
logic power, mW                21.506 (21.635)  20.706 (20.768)   24.597 (24.379)  24.580 (23.628)
logic against release 1.4      -11.1%           -13.3%            -10.1%           -10.4%
=============================  ===============  ================  ===============  ====================

Release 1.6's figures are in parentheses. Every layout keeps at least 0.2 ns
of setup slack with fill at the slow corner with 5% OCV, hold stays positive,
and the release 1.5 power aim holds with fill; ``tical_160`` has 0.035 mW of
headroom on it. Scan shift, IR drop (at most 0.12%), the spare groups' reach
(at most 145.5 um of 150) and the 2,376 block cycles hold in every layout
(run ``signoff-1.7``).

Runs
~~~~

==================  =================================================================
run                 result
==================  =================================================================
``keepout-1.7``     clearance derived from the kit's rules and cells; checks seen failing
``keepout-faults``  the layers check fails on shapes inside a clearance, passes the control
``signoff-1.7``     SIGNOFF PASS on all four filled layouts; own checks 8 of 8 each; exit 0
``handoff-1.7``     views of all four pass their checks; LEF as release 1.4
``release-1.7``     ``--release``: SIGNOFF PASS on all four
==================  =================================================================

Open items
~~~~~~~~~~

- Three global density minimums are reported rather than met: Metal5 34.9%
  in ``tical_160``, Metal3 34.8% and Metal5 34.5% in ``tical_narrow_160``
  (every window rule and global maximum is met).
- ``tical_160`` keeps 0.035 mW of headroom on the logic power aim, and
  ``tical``'s hold slack with fill is +0.037 ns.
- In ``tical_narrow`` the scan flip-flop of spare group ``spare_g16`` stands
  167.7 um from its group's centre, at the crowded capture channel.
- The ECO stage's timing of ``tical_160`` reads the readout paths 0.096 ns
  below the sign-off; the cause was not isolated.
- The keep-out clearances follow the kit's rules for two shapes; no DRC of
  the block with a fuse bank drawn against it was run.
- Carried from release 1.6: the sign-off's extraction leaves the fill out
  (``signoff/pending``, row ``fill-extraction``), GatPoly carries no no-fill
  mark, and the items listed in the README.


Release 1.6
-----------

Release 1.6 hands over all four layouts with their own metal fill, so that
each GDS meets the kit's density rules on the layers that the block owns.
The RTL, function, pins and abstracts are those of release 1.5. The figures
come from commit ``0433f3f``, which run ``signoff-1.6`` rebuilt from a clean
clone.

What did not change
~~~~~~~~~~~~~~~~~~~

No RTL, constraint or port changed, and the testbench, its cases and the
limits are those of release 1.5. ``tical``, ``tical_160`` and
``tical_narrow_160`` keep their release 1.5 netlists, and their databases
enter the fill stage equal to release 1.5's final DEFs (``check-fill-start``
of the own checks). Every layout keeps the die, pins and LEF size, pins and
obstructions of release 1.4's records.

What changed
~~~~~~~~~~~~

Every layout ends with a fill stage after the ECO and the spare groups
(specification, section Metal fill; design review, FL-1 to FL-4). It fills
Metal1 to Metal5 and TopMetal1 in the routed database with shapes of the
kit's fill sizes and spacings, clears the keep-out below Metal5 and the die
edge, and adds Activ and GatPoly fill and the no-fill marks to the GDS. Run
again on its own result, it gives the same fill (``make fill-repeat``). Every
global minimum of the kit is met over the block, Activ's 35% included, and
every window rule and global maximum.

``tical_narrow`` is a new implementation with its own netlist, equivalence
proof and views (design review, FL-5). Its repairs aim 0.25 ns above the
clock, so that it keeps 0.2 ns of setup slack with fill. Sizing the leaves
of the readout gate's branch, where release 1.5's worst path lay, could not
narrow the branch's arrivals and was not kept (run ``narrow-tree-1.6``).

The sign-off's extraction leaves the fill out, so its slack and power are
those without fill. The project's own extraction counts the fill as ground
wiring and stands in for both (``make -f scripts/fill_analysis.mk
fill-analysis``, run ``fill-extraction``).

Timing and power with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  =========  ================  =============  ====================
figure                         ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
=============================  =========  ================  =============  ====================
setup slack, ns                +0.723     +0.248            +0.398         +0.264
hold slack, fast corner, ns    +0.070     +0.058            +0.086         +0.061
total power, mW                40.619     39.747            46.063         45.313
SRAM power, mW                 18.985     18.979            21.684         21.685
logic power, mW                21.635     20.768            24.379         23.628
logic against release 1.4      -10.5%     -13.0%            -10.9%         -13.9%
logic, release 1.5             21.227     20.357            23.938         23.223
=============================  =========  ================  =============  ====================

Every layout keeps at least 0.2 ns of setup slack at the slow corner with
5% OCV, and the release 1.5 power aim (logic at least 10% below release 1.4,
SRAM power and total not above it) holds with fill. The fill adds 0.38 to
0.45 mW. Run ``signoff-1.6`` and the record of the fill give the figures
without fill, the density of every layer and window, and the DRC run time,
which the fill lengthens by 15% to 24%.

Runs
~~~~

==================  =================================================================
run                 result
==================  =================================================================
``signoff-1.6``     SIGNOFF PASS on all four filled layouts; own checks 8 of 9 each
``handoff-1.6``     views of all four pass their checks, models within 7.8 ps, LEF as 1.4
``release-1.6``     ``--release``: SIGNOFF PASS on all four (30, 31, 30, 31 checks)
==================  =================================================================

Open items
~~~~~~~~~~

- Cells along the keep-out's east edge reach 0.24 um into it with NWell and
  0.07 um with pSD, so the layers check fails its keep-out item on every
  layout. The rows have done so since release 1.0, and three layouts keep
  their release 1.5 databases (``signoff/pending``, row
  ``check-layers-keepout``).
- The sign-off's timing and power leave the fill out, and the own
  extraction counts it as grounded, which is the most that floating fill can
  add (``signoff/pending``, row ``fill-extraction``). Activ and GatPoly fill
  are in no extraction.
- GatPoly carries no no-fill mark, because the kit allows no GatPoly:nofill
  area over 400 x 400 um.
- The margins of release 1.6 are thin in places: ``tical_narrow`` keeps
  0.248 ns with fill, ``tical`` 0.127 mW of its power headroom, and
  ``tical_narrow_160``'s Metal3 35.2% against the 35% minimum.


Release 1.5
-----------

Release 1.5 lowers the block's power. Release 1.4 spent it on registers that
held their value on the free clock, on the capture unit's write side while
stage 1 reads, and on a clock tree of large buffers (run
``power-baseline-1.4``). The RTL now gates those registers, and the clock tree
is built to a looser slew aim. All four layouts are new implementations of
the release 1.5 RTL, made by the grade flow that built the 160 MHz layouts of
release 1.4, and none is an ECO of a released layout. The figures come from
commit ``f70e8d0``, which run ``signoff-1.5`` rebuilt from a clean clone.

What did not change
~~~~~~~~~~~~~~~~~~~

No port, register, reset value or cycle count changed, and the block's
testbench passes on the new RTL unchanged. The constraints, the port budgets,
the clock uncertainty and the derate are those of release 1.4. Each layout
has the die, SRAM positions, keep-out, power grid and pins of the same level
in release 1.4, so its LEF has the same size, pins and obstructions and a chip
floorplan takes it in place of release 1.4's.

What changed
~~~~~~~~~~~~

Six clock gates were added, each over a group of registers that the power
breakdown of release 1.4 showed holding its value in most cycles:
``u_regs.u_stored_gate``, ``u_coef_out.u_clock_gate``, ``u_fft.u_port_gate``,
``u_fft.u_window_gate``, ``u_fft.u_stage_gate`` and
``u_capture.u_write_gate``. The specification gives their registers and
enables (section Clock gating and scan) and the finding behind each (section
RTL freeze). No enable comes from an input port, because a gate's clock pin
leads its registers by about 1 ns and the narrow grade's ``coef_ready`` path
had only 0.494 ns to spare. The coefficient registers are therefore gated on
the solver's publish and on a held word, and ``coef_ready`` stays in their
load select (design review, PR-4). A gate left open changes only power, which
the block's testbench cannot see, so each gate has a unit testbench that fails
with the gate forced open or closed (run ``gate-benches``).

The clock tree is built at a slew aim of 0.15 ns at the slow corner, in place
of the about 0.084 ns that the tree builder takes from the libraries. The
SRAM clock pins keep their lead of about 0.7 ns, so levels come out of the
register branches only as far as the SRAM branches lose the same delay
(design review, PR-5). The tree of ``tical_narrow`` is built from inverters.
With the library's buffers it padded its ungated branches with 141
``sg13g2_buf_16`` cells, and its logic power came out only 9.4% below release
1.4 (run ``power-1.5``). The floorplan guide compares the trees with release
1.4 (section Clock tree).

Both grades are built by the same flow, ``make grade GRADE=140`` into
``build/grade_140/`` and ``make grade GRADE=160`` into ``build/grade_160/``
(specification, section Building a grade). The chain that made the 140 MHz
layouts of releases 1.1 to 1.4 from release 1.0 (the functional ECO of
release 1.1, the spares of release 1.2 and the metal-only change of release
1.3) is gone from the build. The changes of releases 1.1 and 1.3 are part of
the synthesized RTL, so no spare is used in any layout.

The sign-off configurations of the 140 MHz grade changed with the build
(design review, PR-3). ``tical`` is judged against its own synthesis with no
frozen table. ``tical_narrow`` has a frozen check of its ports, logic and pin
order against the wide 1.5 layout's database after scan stitching, with the
spare flip-flops excepted, as the 160 MHz pair has.

Every level's sign-off now measures power over the workload's running
section, from ``workload_start_ns`` to ``workload_end_ns``, where release 1.4
averaged over the whole run with its 44,041 ns of resets and window loading
(design review, PR-1). Release 1.4 was measured again over the same window,
and its figures are the baseline below.

Power
~~~~~

Power is taken at the typical corner from a zero-delay simulation of the
workload. Logic is the total less the eight SRAMs, and the aim is 90% of
release 1.4's logic power with the SRAM power and the total not above release
1.4's.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - mW over the window
     - ``tical``
     - ``tical_narrow``
     - ``tical_160``
     - ``tical_narrow_160``
   * - total, release 1.4
     - 43.269
     - 42.966
     - 49.200
     - 49.255
   * - total, release 1.5
     - 40.205
     - 39.330
     - 45.616
     - 44.904
   * - SRAMs, release 1.4
     - 19.089
     - 19.091
     - 21.831
     - 21.822
   * - SRAMs, release 1.5
     - 18.978
     - 18.973
     - 21.679
     - 21.680
   * - logic, release 1.4
     - 24.180
     - 23.875
     - 27.369
     - 27.433
   * - logic aim
     - 21.762
     - 21.488
     - 24.632
     - 24.690
   * - logic, release 1.5
     - 21.227
     - 20.357
     - 23.938
     - 23.223
   * - logic against release 1.4
     - -12.2%
     - -14.7%
     - -12.5%
     - -15.3%
   * - leakage, release 1.5
     - 0.011
     - 0.010
     - 0.011
     - 0.011

Every layout meets the aim, and its SRAM power and total are below release
1.4's. The release 1.4 figures are those of run ``power-baseline-1.4``, and
the release 1.5 figures those of the power check of run ``signoff-1.5``. Run
``power-1.5`` splits both by unit and class.

The development builds of the wide layouts, without the spare groups, show
what each measure gave (run ``power-1.5-dev``, mW over the window):

===========================  =====  =====  =====  =================
wide layout, measures        total  SRAMs  logic  logic against 1.4
===========================  =====  =====  =====  =================
160 MHz, gates               46.21  21.68  24.53  -10.4%
140 MHz, gates               40.87  18.98  21.89  -9.5%
140 MHz, gates and tree      40.20  18.98  21.22  -12.2%
===========================  =====  =====  =====  =================

At 140 MHz the gates alone left the logic 0.13 mW above the aim, and the tree
took it 0.54 mW below, with setup slack at +0.880 ns and hold slack at
+0.057 ns. Its clock pins see about 83 ps of slew at the typical corner,
against the 150 ps that the sign-off allows, and its SRAM clock pins lead the
registers by 0.62 to 0.71 ns.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - ``tical``
     - ``tical_narrow``
     - ``tical_160``
     - ``tical_narrow_160``
   * - setup slack, slow corner, ns
     - +0.880
     - +0.040
     - +0.609
     - +0.610
   * - hold slack, fast corner, ns
     - +0.061
     - +0.043
     - +0.080
     - +0.047
   * - setup slack of ``coef_ready``, slow, ns
     - +0.933
     - +0.996
     - +0.714
     - +0.649
   * - scan shift setup slack, ns
     - +1.800
     - +1.550
     - +1.142
     - +1.764
   * - synthesized cells
     - 42,537
     - same netlist
     - 43,318
     - same netlist
   * - placed cells, spares included
     - 50,176
     - 50,268
     - 51,382
     - 51,423
   * - synthesized cells over free area
     - 49.7%
     - 54.6%
     - 49.9%
     - 54.9%
   * - spare groups, cells
     - 70, 1,400
     - 74, 1,480
     - 70, 1,400
     - 75, 1,500
   * - static IR drop
     - 0.1% (1.19 mV)
     - 0.1% (1.00 mV)
     - 0.1% (1.13 mV)
     - 0.1% (1.24 mV)
   * - DRC, LVS
     - 0 markers, LVS clean
     - clean
     - clean
     - clean

Views
~~~~~

``make handoff`` writes the views of the 140 MHz grade to
``build/grade_140/handoff/tical/`` and ``tical_narrow/``, and ``make handoff
GRADE=160`` those of the 160 MHz grade to ``build/grade_160/handoff/``, with
the same file names and the cell ``tical`` in every view. The LEF of each
level keeps the size, pins and obstructions of release 1.4, which ``make
handoff-compare`` checks against the committed records of release 1.4's pins
and abstracts. The pins' antenna data are each layout's own and are listed.
The netlists, timing models, SPEF, constraints, equivalence proof, GDS and
spare list are new, and so is every mask of all four layouts. The spare lists
mark no spare as used (integration notes, section Delivered views).

Every timing model agrees with the block's own timing within 8.5 ps (run
``handoff-1.5``). The models of release 1.4's 160 MHz grade asked up to
54.9 ps more hold at ``coef_ready`` than the block needed. In release 1.5
that figure lies within 0.3 ps of the block's timing in ``tical`` and
``tical_narrow`` and within 0.6 ps in ``tical_160`` and
``tical_narrow_160``, against the tolerance of 0.010 ns.

Runs that sign it
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - result
   * - ``signoff-1.5``
     - ``make signoff`` on a clean clone of ``f70e8d0``: both grades to GDS,
       ``SIGNOFF PASS`` for ``tical`` (29 checks), ``tical_narrow`` (30),
       ``tical_160`` (29) and ``tical_narrow_160`` (30), then the own checks
       of all four layouts (scan shift through the eight chains, the
       four-state reset check at the layout's own period, the clock tree with
       the SRAM lead, layers and pins on the GDS, the spare groups, the
       floorplan, and the layout's pins and die against release 1.4), 7 of 7
       on each, with the pin comparison between the outlines of both grades
       and ``check-period``, then 36 tone-count runs and 12 simulator runs, in
       54 minutes
   * - ``release-1.5``
     - ``signoff run --release`` on all four layouts of run ``signoff-1.5``:
       ``SIGNOFF PASS`` for ``tical`` (30 checks), ``tical_narrow`` (31),
       ``tical_160`` (30) and ``tical_narrow_160`` (31)
   * - ``handoff-1.5``
     - ``make handoff`` and ``make handoff-compare`` in both grades:
       40, 42, 40 and 42 items pass, every timing model within 8.5 ps of the
       block's own timing, and the LEF's size, pins and obstructions equal to
       release 1.4's
   * - ``power-1.5``
     - power by unit and class of all four layouts against run
       ``power-baseline-1.4``
   * - ``power-baseline-1.4``
     - the power check of release 1.4's four layouts over the window, 4 of 4
       items each
   * - ``gate-benches``
     - the five unit testbenches pass, and all 12 runs with a gate forced open
       or closed fail in that gate's own checks

Known limits
~~~~~~~~~~~~

* Power comes from a zero-delay simulation, so no glitch power is counted.
* Leakage is reported and not held to release 1.4, because every new gate
  adds to it.
* The gate benches run at the 140 MHz period with the kit's functional
  models, so they say nothing about the timing of the enables, which the
  sign-off times with the rest of the block.
* The mutant that holds ``u_fft.window_read`` at 1 in the port gate's enable
  survives the block's testbench, because it changes only power. The unit
  testbench ``fft_gates_tb`` kills it.
* No setting holds the narrow grade's ``coef_ready`` enable tree at the east
  pins (design review, SG-3). The port budget is met without it.
* The known limits of release 1.0 below still hold.

Building release 1.5
~~~~~~~~~~~~~~~~~~~~

On a clean checkout of the release commit, with the tools that
``tools/README.rst`` lists::

    make signoff                      # both grades to GDS, every sign-off and own check
    make handoff                      # the 140 MHz views, checked
    make handoff GRADE=160            # the 160 MHz views, checked
    make handoff-compare              # the 140 MHz abstracts held to release 1.4
    make handoff-compare GRADE=160    # the 160 MHz abstracts held to release 1.4

The records of release 1.4 are committed, so the build needs neither release
1.4's layouts nor the clone's history. They are written by ``make
abstract-records RECORD_BUILD=FOLDER`` from a complete build of commit
``3b6288e``.


Release 1.4
-----------

Release 1.4 adds a 160 MHz speed grade of both outlines, ``tical_160`` and
``tical_narrow_160``, for a digitizer of 1.28 GS/s. The grade is the RTL of
release 1.3 with ``clk`` at 6.25 ns, and it has its own synthesis, layouts and
timing models (specification, section Speed grades). The 140 MHz grade stays
as released in release 1.3. The figures come from commit ``3ae5195``, which
run ``signoff-1.4`` rebuilt from a clean clone, and the release is commit
``3b6288e``.

What did not change
~~~~~~~~~~~~~~~~~~~

No port, register, reset value or cycle count changed, and both grades are
made from the RTL of release 1.3 at ``TONES`` = 16. Clocks and modes keep
their names, and only the period of ``clk`` in mode ``func`` differs between
the grades. The port budgets in ns, the clock uncertainty and the derate are
those of release 1.3. Each outline of the 160 MHz grade has the die, SRAM
positions, keep-out, power grid and pins of its 140 MHz layout, so its LEF
has the same size, pins and obstructions and a chip floorplan takes either
grade.

The 140 MHz layouts of release 1.3 are rebuilt byte for byte
(``make metal-check``, run ``signoff-1.4``), and their
views are made from the same layouts as in release 1.3.

What was added
~~~~~~~~~~~~~~

The grade's ``clk`` period is 6.25 ns. Synthesis and the wide layout's repair
aim at about 6.05 ns, because the narrow layout can only repair and buffer the
wide netlist, and at 140 MHz it ended 0.18 ns behind the wide one (design
review, SG-2). The narrow layout is made from the wide grade's database after
scan stitching, as at 140 MHz. Each layout gets its own spare groups after its
ECO stage, and none of them is used, since the change of release 1.3 is part
of the grade's synthesized logic.

The constraints now set the ``clk`` period once, so that the clock, the
crossing and reset bounds and the scan input delays follow it (design review,
SG-1). The grade sets 6.25 ns, which gives 3.125 ns of scan input delay, and
the 140 MHz grade reads 7.142 ns as before.

The figures of all four layouts are those of run ``signoff-1.4`` unless the
row names another source. The 140 MHz figures equal run ``signoff-1.3``'s,
since its layouts were rebuilt byte for byte. Power was then averaged over
the whole workload run. Release 1.5 measures it over the running section
alone, and run ``power-baseline-1.4`` gives release 1.4's figures there.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - ``tical``
     - ``tical_narrow``
     - ``tical_160``
     - ``tical_narrow_160``
   * - setup slack, slow corner, ns
     - +0.899, TNS 0
     - +0.721
     - +0.425
     - +0.327
   * - hold slack, fast corner, ns
     - +0.043 in both modes
     - +0.062
     - +0.060
     - +0.056
   * - ring clock
     - met, crossings bounded at 7.142 ns
     - met, 7.142 ns
     - met, 6.25 ns
     - met, 6.25 ns
   * - scan shift setup slack, ns
     - +1.66
     - +2.15
     - +1.40
     - +0.68
   * - port budgets
     - met, port register skew 0.057 ns
     - met, 0.045 ns
     - met, 0.050 ns
     - met, 0.066 ns
   * - block cycles (bench run ``workload``)
     - 2,376
     - same netlist
     - 2,376 at 6.25 ns
     - same netlist
   * - synthesized cells over free area
     - 49.8% (1.600:1)
     - 54.7%
     - 49.9% (reported)
     - 54.9% (reported)
   * - routed utilization (own checks)
     - 55.1%, spares included
     - 60.3%
     - 54.9%
     - 60.7%
   * - spare groups (own checks)
     - 70 (2.82%), 242.9 um to the complete groups after release 1.3
     - 69 (2.79%), 204.2 um after release 1.3
     - 70, 1,400 cells (2.83%), reach 146.2 um, none used
     - 68, 1,360 cells (2.71%), 145.9 um
   * - keep-out and layers (own checks)
     - as specified
     - as specified
     - as specified
     - as specified
   * - static IR drop
     - 0.09% (1.06 mV)
     - 0.07% (0.84 mV)
     - 0.09% (1.13 mV)
     - 0.09% (1.08 mV)
   * - clock insertion, SRAM lead, slow (own checks)
     - 1.55 to 1.69 ns, SRAMs 0.66 to 0.73 ns early
     - 1.48 to 1.56 ns, 0.63 to 0.66 ns
     - 1.43 to 1.55 ns, 0.68 to 0.72 ns
     - 1.41 to 1.58 ns, 0.68 to 0.73 ns
   * - DRC, LVS
     - 0 markers, LVS clean
     - clean
     - clean
     - clean
   * - cells
     - 42,422 synthesized, 51,097 placed with the spares
     - 50,854 placed
     - 43,284 synthesized at 6.05 ns, 50,947 placed
     - 51,488 placed
   * - power, typical corner, whole workload run
     - 37.6 mW, leakage 10.5 uW
     - 37.3 mW
     - 42.0 mW, leakage 10.5 uW
     - 42.0 mW
   * - verification
     - 100% lines, 100% branches with 2 points excluded (99.8% by the
       design's own bench), 97% and 95% of mutants
     - same bench
     - the same at 6.25 ns
     - same bench
   * - timing models (``make handoff``)
     - within 7.4 ps
     - within 0.010 ns
     - ``coef_ready`` hold 54.9 ps above
     - 29.3 ps above

The setup slack of ``coef_ready`` at the slow corner was +0.679 ns in
``tical_160`` and +0.546 ns in ``tical_narrow_160``.

Views
~~~~~

``make handoff GRADE=160`` writes the views of the grade to
``build/grade_160/handoff/tical_160/`` and ``tical_narrow_160/``, with the
same file names and the cell ``tical``. The LEF of each outline keeps the
size, pins and obstructions of release 1.3, and only the antenna data differ,
on 201 pins of ``tical_160`` and 200 of ``tical_narrow_160``
(``make handoff-compare GRADE=160``, run ``handoff-compare-160``). The timing
models, SPEF, SDC, netlists, equivalence proof, GDS and spare list are the
grade's own (integration notes, section Delivered views). Every mask of the
grade is new.

Runs that sign it
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - result
   * - ``signoff-1.4``
     - ``make signoff`` on a clean clone:
       the final DEFs of releases 1.0 to 1.3 byte for byte, ``SIGNOFF PASS``
       for ``tical`` and ``tical_narrow`` (30 checks each), ``tical_160`` (29)
       and ``tical_narrow_160`` (30), the own checks 7 of 7 on all four layouts,
       both pin comparisons with release 1.3, ``check-period``, 36 tone-count
       runs and 12 simulator runs, in 106 minutes
   * - ``release-1.4``
     - ``signoff run --release`` on all four layouts:
       ``SIGNOFF PASS`` for ``tical`` (31 checks), ``tical_narrow`` (31),
       ``tical_160`` (30) and ``tical_narrow_160`` (31)
   * - ``handoff-1.4``
     - ``make handoff GRADE=160`` and ``make handoff-compare GRADE=160``:
       40 and 42 items pass with both equivalence proofs, every model figure
       within 0.010 ns of the block's own timing but the hold of
       ``coef_ready`` (54.9 ps wide, 29.3 ps narrow), and the LEF's
       size, pins and obstructions equal to release 1.3's, with the antenna
       data listed
   * - ``grade-160-dev``
     - synthesis at 6.05 ns and placement of both outlines:
       43,284 cells (2.0% more than at 140 MHz), every unit group above
       0.62 ns of slack at placement, nothing for the ECO stage to repair, and
       the frozen check's count of the spare flip-flops, since excepted
   * - ``sdc-period``
     - own check ``check-period`` on the grade's constraints:
       fails the split setting of release 1.3 in all three views (crossing
       bounds at 7.142 ns, scan inputs at 3.571 ns) and passes the current
       constraints

Known limits
~~~~~~~~~~~~

* The 160 MHz grade is signed off at 6.25 ns alone, and its figures hold for
  that period.
* At 6.25 ns the read of the 256x48 keeps about 0.65 ns for its wire, and
  that margin rests on the kit's timing views of the SRAMs.
* The grade's utilization is reported and not held to a target.
* The grade's timing models ask for up to 54.9 ps (wide) and 29.3 ps
  (narrow) more hold at ``coef_ready`` than the block needs, beyond the
  0.010 ns that the hand-off's model check allows. The hold of the falling
  input is 54.9 ps (slow), 32.7 ps (typical) and 23.3 ps (fast) above the
  block's own timing in ``tical_160``, and 29.3 ps and 11.7 ps (slow, fast)
  in ``tical_narrow_160``. The router's model takes a faster state-dependent
  arc of one cell on that path. The miss stood in the pending list until
  release 1.5, whose models agree with the block (section Release 1.5).
* No setting holds the narrow grade's ``coef_ready`` enable tree at the east
  pins, as the review's fix for SG-3 asked. The tree stands with the
  coefficient registers, 320 to 390 um inside the east edge, and the port
  budget is met with 0.49 ns (run ``grade-160-dev``).
* The four-state reset check runs its bench at the 140 MHz period on the
  grade's netlists as well. It is a zero-delay simulation, so the period only
  moves the phase between the two clocks, but it was not run at 6.25 ns.
* The known limits of release 1.0 below still hold for both grades.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

On a clean clone of commit ``3b6288e`` with its history, with the tools that
its ``tools/README.rst`` lists::

    make signoff                      # both grades to GDS, every sign-off and own check
    make handoff                      # the 140 MHz views, checked
    make handoff GRADE=160            # the 160 MHz views, checked
    make handoff-compare GRADE=160    # the 160 MHz abstracts held to the 140 MHz ones

The clone needs its history, because the flow rebuilds release 1.0 from
commit ``c069b8e`` (``make release-base``), patches it to release 1.1, adds
the spares of release 1.2 and makes the metal-only change of release 1.3. To
build the 160 MHz grade alone, run ``make grade GRADE=160``, then
``make grade-signoff OUTLINE=tical GRADE=160`` and the same with
``OUTLINE=tical_narrow``. It works in ``build/grade_160/`` and leaves the
140 MHz build as it is.


Release 1.3
-----------

Release 1.3 fixes the ring node's view of the main reset (design review,
finding V13-1). When ``rst_n`` fell, the node's copy of the main reset stayed
high for two more ``ring_clk`` edges, because only the ring domain's reset
cleared it. A frame for the node whose fourth byte arrived at one of those
edges returned ACCEPTED with NOT_READY clear, its request was withdrawn at the
next edge, and the next frame reported DROPPED, although no port may accept a
transfer while the logic behind it is in reset. The copy's clear is now the
AND of the ring domain's reset and ``main_rst_n``, so it clears at once and is
still released through its two flip-flops. The RTL change is kept in the
release commit as ``eco/ring_reset.patch`` to the release 1.2 RTL. The figures
come from commit ``fbaaee7``, which run ``signoff-1.3`` rebuilt from a clean
clone.

What changed at the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port, register or reset value changed. One case of the ring's reset
behaviour changed (interface description, section Resets):

====================================  ==============================  ==============================
event                                 release 1.2                     release 1.3
====================================  ==============================  ==============================
a frame's fourth byte sampled at the  ACCEPTED with NOT_READY clear,  NOT_READY, not executed
first or second ``ring_clk`` edge     withdrawn at the next edge,
after ``rst_n`` falls                 DROPPED in the next frame
====================================  ==============================  ==============================

A frame whose fourth byte was sampled before the fall reached the node is
still accepted, withdrawn and reported DROPPED, and never executed. The
release after ``rst_n`` rises is unchanged.

The change in the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

Both layouts of release 1.2 take the change on a spare AND2, in the metal and
via layers alone (run ``metal-1.3``). The gate's inputs leave their tie nets
for a copy of the ring domain's reset and a copy of ``main_rst_n``, and its
output drives both clears of the synchronizer. Every cell, fill included,
stands where release 1.2 placed it, and the clock tree, the scan chains, the
pins and the outline are those of release 1.2.

=====================================  ======================  ======================
figure                                 ``tical``               ``tical_narrow``
=====================================  ======================  ======================
spare used                             ``spare_g31_and2_1``    ``spare_g30_and2_1``
group's distance from the flip-flops   89.1 um                 65.6 um
cells added, removed, moved, resized   0                       0
nets routed again                      6                       6
wire of the new clear net              90.5 um, Metal2-3       111.0 um, Metal2-3
setup slack, slow (1.2 and 1.3)        +0.899 ns               +0.721 ns
hold slack, fast (1.2 and 1.3)         +0.043 ns               +0.062 ns
=====================================  ======================  ======================

Masks
~~~~~

Six masks change in both outlines: Via1, Metal2, Via2, Metal3, Via3 and
Metal4. Via1 to Metal3 carry the new wires. Via3 and Metal4 only lose the
stubs that the changed nets no longer need (a tie net's jumper to the used
gate in both layouts, and in the wide one the ring reset's branch to the two
clears). Holding those nets to Metal3 would have removed their Metal5 wires
too (run ``metal-1.3``). Every base layer, Metal1 and every layer from Via4 up
keep the masks of release 1.2 (own check ``check-masks``). The check compares
each GDS with release 1.2's layer by layer, and was seen to fail on a moved
cell and on a removed filler (run ``mask-check``).

A mask shop that holds the masks of release 1.2 remakes the six changed masks
and reuses every other.

The used group is no longer complete, so the reach to the complete groups
grows around it to 242.9 um in the wide layout and 204.2 um in the narrow
one, above the 150 um of the plan. ``check-spares`` holds the used spare to
the change's record and prints that reach (run ``spare-check-1.3``).

Views
~~~~~

The views are rebuilt from the release 1.3 layouts. The LEF is that of
release 1.2, since no pin, obstruction or size changed (``make
handoff-compare`` against the views of release 1.2). The models keep their
area, leakage and pin capacitance, and their arcs at the ring ports moved by
at most 4.2 ps and the minimum period of ``ring_clk`` by at most 11.1 ps, so a
top that was timed with the models of release 1.2 should read the new ones.
The netlists gain the net ``u_ring_node.main_sync_rst_n``.
``tical_spares.csv`` marks the used spare with the release and the net it
drives.

Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-1.3``        ``make signoff`` on a clean clone: release 1.0 rebuilt, patched to
                       release 1.1 and given the spares of release 1.2, each byte for
                       byte, the change of both outlines, ``SIGNOFF PASS`` for ``tical``
                       and ``tical_narrow`` (30 checks each, the frozen check against the
                       release 1.2 layout included), every own check of both layouts,
                       ``check-masks`` among them, the pin comparison, the tone-count
                       check and the simulator pass
``release-1.3``        ``signoff run --release`` on each layout: passed for both
``handoff-1.3``        ``make handoff``: the views of both outlines written and checked,
                       compared with those of release 1.2
``resets-1.3``         the ``resets`` run fails 48 of its checks on the release 1.2 RTL
                       and passes on the release 1.3 RTL in both simulators
=====================  ==================================================================


Release 1.2
-----------

Release 1.2 adds spare cells to both layouts of release 1.1 (design review,
finding V12-1), so that a logic change after the base layers are on a mask
set can be made in the metal and via layers alone. It is the last change to
the base layers before tapeout. The function, the ports and registers, the
timing of every released path, the clock tree and the scan chains are those
of release 1.1, and the netlist that synthesis made for release 1.1 stays the
reference of the equivalence check. The testbench's ``window`` run now also
holds the sequence of words past the 256th, so the runs of a release cover
the change of release 1.1 (finding V12-2). The figures come from commit
``f2d41d1``, which run ``signoff-1.2`` rebuilt from a clean clone.

What was added
~~~~~~~~~~~~~~

Each group holds 15 logic cells, one of each kind that the logic is mostly
made of, the scan flip-flop with reset among them, and five tie cells that
hold every input low. No output is connected. Every spare's name begins with
``spare_`` (specification, section Spare cells).

=====================================  ==============  ================
figure                                 ``tical``       ``tical_narrow``
=====================================  ==============  ================
groups                                 70              69
cells added, ties included             1,400           1,380
share of the placed cells              2.82%           2.79%
area of the spares                     17,270 um2      17,024 um2
worst reach, limit 150 um              145.8 um        148.2 um
leakage at the typical corner, 1.1     10.33 uW        10.26 uW
leakage at the typical corner, 1.2     10.54 uW        10.46 uW
cells removed, moved or resized        0               0
nets routed again                      558             609
=====================================  ==============  ================

The plan derives a grid from the final layout of release 1.1 (specification,
section Spare cells). Its pitch was 131 um in the wide outline, with its
origin a quarter pitch off, and 125 um in the narrow one, and every logic cell
lay within 144.7 um (wide) and 144.1 um (narrow) of a grid point. Placed, the
cells of a group lie up to 36.1 um (wide) and 40.7 um (narrow) from its
centre, and the worst cell of both outlines stands in the capture channel
(``check-spares`` in run ``signoff-1.2``). The groups kept off 159 gcells in
the wide outline and 193 in the narrow one, where the global route of release
1.0, which release 1.1 kept, put more Metal2 wires than there are free tracks:
in the gap between the two SRAMs of the upper stage bank and east of that
bank, and in the narrow outline also in the gap of the lower bank and in two
gcells beside the keep-out. The own check ``check-spares`` was
seen to fail on a layout without one group and on one with an open spare
input (run ``spare-check``).

The frozen tables of the sign-off cannot name the 2,302 (wide) and 2,029
(narrow) filler cells that gave way to the spares, because the frozen check
does not count filler cells as changes and fails on a name that matches none
(run ``spares-1.2``). Each table counts them in its comment.

The views gain ``tical_spares.csv``, the list of the spares with their
places, and every timing model now carries the block's leakage. No pin and
no area of the models changed.

Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-1.2``        ``make signoff`` on a clean clone: the release 1.0 layouts rebuilt
                       and patched to release 1.1 byte for byte, the spares of both,
                       ``SIGNOFF PASS`` for ``tical`` and ``tical_narrow`` (30 checks
                       each, the frozen check against the release 1.1 layout included),
                       every own check of both layouts, ``check-spares`` among them,
                       the pin comparison, the tone-count check and the simulator pass
``release-1.2``        ``signoff run --release`` on each spare-cell layout: passed for both
``handoff-1.2``        ``make handoff``: the views of both outlines written and checked
                       (37 and 39 items), the spare lists equal to the layouts, every
                       timing model within 7.4 ps of the block's own timing
``window-fold-1.0``    the ``window`` run fails 30 of its 25,812 checks on the release 1.0
                       RTL and passes on the current RTL in both simulators
=====================  ==================================================================


Release 1.1
-----------

Release 1.1 refuses window words past the 256th (design review, finding
V11-1). It is a functional ECO of both released layouts of release 1.0, not a
new implementation: the placement, the clock tree, the scan chains, the pins
and the outline of release 1.0 are kept, and only the logic of the changed
registers is new. The RTL change is kept in the release commit as
``eco/window_overrun.patch`` to the release 1.0 RTL. The figures come from
commit ``ebc488f``, which run ``signoff-1.1`` rebuilt from a clean clone.

What changed at the ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port, register address or reset value changed. One rule of window loading
changed (interface description, section Window loading):

=====================================  ==============================  ==============================
event                                  release 1.0                     release 1.1
=====================================  ==============================  ==============================
WINDOW_DATA_HIGH write while           stores the word at the          refused: nothing is stored,
WINDOW_VALID is set                    pointer, adds it to the window  pointer, load count and window
                                       sum again, WINDOW_VALID stays   sum keep their values,
                                       set, WINDOW_ERROR unchanged     WINDOW_VALID stays set,
                                                                       WINDOW_ERROR is set
=====================================  ==============================  ==============================

Firmware that writes exactly 256 words after each WINDOW_ADDRESS write sees
no difference. A word too many now shows in STATUS.WINDOW_ERROR, and the
window must then be loaded again from WINDOW_ADDRESS.

The ECO
~~~~~~~

The patched RTL was synthesized with the settings of release 1.0, and the
equivalence checker found the registers whose next state changed: the window
pointer and load count, WINDOW_ERROR, the window write strobe and the write
address and data registers, 42 in all. No register was added, since
WINDOW_ERROR already existed. Their fan-in cones were copied from the new
netlist into each released layout, the gates that then drove nothing were
removed, and the new cells were placed in free rows beside their nets with
every other cell locked. Repair could buffer only the nets of the new cells,
so no released path changed, and only the nets whose pins changed or moved
were routed again. Every figure of release 1.0 holds within a picosecond.

=================================  ==============  ================
figure (sign-off's frozen check)   ``tical``       ``tical_narrow``
=================================  ==============  ================
registers touched                  42              42
cells of the new cones             167             167
cells added, repair included       168             168
cells removed                      133             127
cells moved or resized             0               0
nets routed again                  430             424
=================================  ==============  ================

Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-1.1``        ``make signoff`` on a clean clone: the release 1.0 layouts rebuilt
                       byte for byte, the ECO of both, ``SIGNOFF PASS`` for ``tical``
                       and ``tical_narrow`` (30 checks each, the frozen check against
                       the release 1.0 layout included), every own check of both
                       layouts and the pin comparison pass
``release-1.1``        ``signoff run --release`` on each patched layout: passed for both
``handoff-1.1``        ``make handoff``: the views of both outlines written and checked
                       (33 and 35 items), every timing model within 7.4 ps of the
                       block's own timing
=====================  ==================================================================

=================================  ==============  ================
figure                             ``tical``       ``tical_narrow``
=================================  ==============  ================
setup slack, slow corner, ns       +0.899          +0.721
hold slack, fast corner, ns        +0.043          +0.062
static IR drop                     0.09%           0.07%
power, typical corner, mW          37.6            37.3
DRC, LVS                           clean           clean
=================================  ==============  ================

Known limits
~~~~~~~~~~~~

The known limits of release 1.0 below still hold, except that the timing
models are now compared with the block's own timing in every hand-off. None of
the drawn mutants lies in the logic that release 1.1 changed, and ten mutants
of that logic made by hand are all caught by the ``window`` run (run
``window-overrun``).

Building release 1.1 and release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean checkout of commit ``ebc488f`` (a clone with its history, since
the ECO reads the release 1.0 commit from it), with the tools that
``tools/README.rst`` lists::

    make signoff     # release 1.0 rebuilt, the ECO of both outlines, both sign-offs, every own check
    make handoff     # the views of both outlines, checked

``make signoff`` first rebuilds release 1.0 from the files of commit
``c069b8e`` in ``build/release`` and stops unless both final DEFs equal the
released ones (MD5 ``73408db4`` wide and ``0bfd3c03`` narrow). To rebuild
release 1.0 alone, run ``make release-base``, or run ``make signoff`` and
``make handoff`` on a clean checkout of ``c069b8e``.


Release 1.0
-----------

Release 1.0 was the first hand-off, built from the RTL. The figures come from
commit ``c069b8e``, which run ``signoff-release`` rebuilt from a clean clone.


What the release delivers
~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====================  ============================================
outline           die, um                views in ``build/handoff/``
================  =====================  ============================================
``tical``         1,820.64 x 1,137.78    ``tical/``
``tical_narrow``  1,700.64 x 1,137.78    ``tical_narrow/``
================  =====================  ============================================

Each folder holds the GDS with the SRAM layouts merged, the LEF abstract with
the keep-out open below Metal5, Liberty timing models at the slow, typical and
fast corners, the netlist with and without supplies and the equivalence
proof, SPEF at the three corners, and SDC for the modes ``func`` and
``shift``. The integration notes describe the views, the pins of both
outlines, the keep-out, the supplies and the clocks.

The narrow outline is an ECO of the wide layout. It keeps the wide netlist
after scan stitching, adding only repair buffers, sizes, clock-tree cells,
tie cells, antenna diodes and fill, and its north, west and south pins have
exactly the wide coordinates.

The plan estimated about 32,000 cells. The first synthesis gave 42,286 cells
at ``TONES`` = 16, 5,812 of them inverters and 1,748 buffers, and 41,771 at
``TONES`` = 8, so the tone count moves the size by about 1%. ``TONES`` stays
at the planned 16, because 8 tones would halve what the solver can fit for a
saving of 515 cells.


Runs that sign it
~~~~~~~~~~~~~~~~~

=====================  ==================================================================
run                    result
=====================  ==================================================================
``signoff-release``    ``make signoff`` on a clean clone: ``SIGNOFF PASS`` for ``tical``
                       (30 checks) and ``tical_narrow`` (31 checks, the frozen check
                       included), every own check of both layouts and the pin
                       comparison pass
``release-1.0``        ``signoff run --release`` on each final layout: passed for both
``handoff-release``    ``make handoff``: the views of both outlines written and checked
=====================  ==================================================================

The records are in ``runs/``. The main figures are:

=================================  ==============  ================
figure                             ``tical``       ``tical_narrow``
=================================  ==============  ================
setup slack, slow corner, ns       +0.899          +0.721
hold slack, fast corner, ns        +0.043          +0.062
static IR drop                     0.09%           0.07%
power, typical corner, mW          37.6            37.3
DRC, LVS                           clean           clean
=================================  ==============  ================


Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The block carries no metal fill, so alone it is under the kit's minimum
  density on Activ, Metal1 to Metal5 and TopMetal1 (run density). Chip fill
  must bring every layer to the kit's density rules over the block
  (integration notes, section Metal fill).
* Metal5 carries supply only in the core ring and over the SRAMs, because
  the grid generator could not join core-wide Metal5 straps to the rails.
* The SRAM paths and the SRAM clock lead rest on the kit's timing views of
  the SRAMs.
* The timing models were compared with the block's own timing at every port
  and corner after the release, and agree within 7.5 ps (run model-compare).
  They were not compared with flat timing of a top, and the LEF was not
  compared with the GDS shape by shape.
* Two mutant survivors remain, one equivalent and one outside the supported
  clock ratio, and the accumulator's saturation branch is tested by a unit
  testbench rather than by the top-level bench (tests guide, section
  Mutant survivors).
* The sign-off holds the static drop to 3% per rail. The block's derived
  share is 1%, which it meets but which no check enforces.


Building the views
~~~~~~~~~~~~~~~~~~

On a clean checkout of the release commit, with the tools that
``tools/README.rst`` lists::

    make signoff     # both outlines to GDS, both sign-offs, every own check
    make handoff     # the views of both outlines, checked

``make signoff`` takes about 50 minutes on 8 threads and ``make handoff``
about a minute.
