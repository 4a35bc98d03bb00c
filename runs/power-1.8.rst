Power of release 1.8 against release 1.7 (run power-1.8)
========================================================

Run ``signoff-1.8`` left two figures of the target "logic, SRAM and total
power with fill not above release 1.7" open: ``tical_narrow``'s logic and
total power, 20.731 and 39.708 mW against 20.706 and 39.685 mW, and
``tical``'s SRAM power, 18.982 mW at the three decimals of release 1.7's
record. This record holds the attempts on them, each with the saving that it
was expected to give before it was built (design review, TF-2 and TF-3), a
fault of the ECO stage's power recovery that the logs showed on the way, and
a rebuild of release 1.7 that gives its SRAM figure to more decimals.

Method
------

Every build below started from the databases of run ``signoff-1.8`` (clean
clone of ``f3bb45f``) in a working tree of its own, with only the change
named, and ran the flow at seven threads as ``make signoff`` does. The flow
repeats exactly at a fixed thread count: the wide ``tical`` of the first
build, redone because its grade settings had changed, gave the ECO stage's
figures of run ``signoff-1.8`` to the picosecond and the cell. Power is the
sign-off's power check alone (``signoff run ... --only power``) for the
workload's activity, then ``make -f scripts/fill_analysis.mk fill-power``
with the own extraction of the filled layout; timing with fill is
``make -f scripts/fill_analysis.mk fill-cost`` (functional mode, slow corner,
5% OCV and the setup uncertainty). The spread between builds of the same
settings is about 0.1 mW (run ``slew-bound-1.8``), so a saving below that is
not shown to come from its measure, though the figure that a build gives is
the figure of that layout.

Release 1.7 rebuilt
-------------------

Release 1.7's record gives three decimals. Its grade 140 ``tical`` was built
again from a clean clone of ``19b6bc3`` (run ``signoff-1.7``'s commit) at
seven threads: the sign-off's power without fill came out at 40.097 mW, and
the own power with fill at 40.488 mW, logic 21.506 and SRAMs 18.982 mW, each
release 1.7's recorded figure, so the rebuild is that layout. To more
decimals its SRAM power with fill is 18.981593 mW.

``tical_narrow``: where the power went
--------------------------------------

Power with fill of run ``signoff-1.8``, in mW, by the classes of the own
power script:

==================  =================  =================  =========
class               release 1.7        release 1.8        change
==================  =================  =================  =========
clock network       4.090              4.183              +0.093
repair buffers      1.303              1.536              +0.234
logic               20.706             20.731             +0.025
total               39.685             39.708             +0.023
==================  =================  =================  =========

The registers and the other logic took back most of the two rises. The
repair buffers rose with the ECO stage's slew bound (218 buffers at its
start in this layout) and the margin of 0.50 ns in place of 0.35 ns; the
clock network is the inverter tree, which release 1.8 left at its 0.15 ns
aim.

Attempts on ``tical_narrow``
----------------------------

Each row is one build of ``tical_narrow``; the expected saving was stated
from the records named before the build was made.

- A: The inverter tree at 0.20 ns of slew, as every buffer tree of release
  1.8. Expected: 0.1 to 0.3 mW of the 4.183 mW clock network, from the 8 to
  12% that the looser aim took out of the buffer trees (run ``tree-1.8``),
  less because this tree's clock pins already saw 82 ps at the typical
  corner against the buffer trees' 92 to 102 ps.
- C: A repair margin of 0.40 ns: 0.2 ns plus the fill's measured cost on this
  layout's worst slack, 0.137 ns, plus 0.05 ns, which is the rule of design
  review TF-3 read on the worst slack. Expected: little or nothing, since
  lower margins did not lower the power in run ``slew-bound-1.8``.
- F: Fill kept 1.5 um back from the clock network's wires on their own layer,
  Metal2 to Metal5 (1,284 clock nets, found from the constraints' clocks).
  In run ``signoff-1.8`` the fill added 0.188 of the 0.364 mW that it cost
  this layout's logic to the clock network, so the expected saving was up
  to about 0.14 mW, at a density cost to be measured.
- A+C: Both A and C.

========  =======  =======  =======  =======  =========  =======  =========
build     logic    total    clock    repair   setup      worst    largest
          mW       mW       mW       mW       with fill  cost     endpoint
                                              ns         ns       cost, ns
========  =======  =======  =======  =======  =========  =======  =========
1.8       20.731   39.708   4.183    1.536    +0.404     0.137    0.362
A         20.715   39.693   4.170    1.495    +0.428     0.115    0.298
C         20.749   39.726   4.195    1.550    +0.336     0.086    0.347
F         20.696   39.673   4.156    1.534    +0.408     0.132    0.348
A+C       20.705   39.682   4.171    1.509    +0.281     0.184    0.242
========  =======  =======  =======  =======  =========  =======  =========

A took 0.016 mW, far less than expected: the tree builder's inverter tree
changed little at the looser aim. C took nothing, as expected. F took 0.035
mW, a quarter of the expected saving, and took Metal2 to 33.42% and Metal3
to 34.62% of the die (``make density-report``; 35.9% and 35.7% before),
below the kit's 35% global minimum in a layout that met it, so it was
dropped and is not in the flow. A+C was kept: 20.705 mW of logic and 39.682 mW in total, not above
release 1.7's 20.706 and 39.685 mW, with +0.281 ns of setup slack with fill.
Its 0.026 mW lies within the spread between builds, and the figure is met by
0.001 mW: it holds because the flow repeats the build exactly, not because
the measures are shown to save it. The sign-off of that ``tical_narrow`` in
the working tree passed all its checks (``SIGNOFF PASS tical_narrow: 31
passed``, the mutants, DRC and LVS among them).

The power recovery that did nothing
-----------------------------------

The ECO stage's logs of run ``signoff-1.8`` show that the power recovery
changed no cell in ``tical``, ``tical_160`` or ``tical_narrow_160``. In
``tical`` it sized 2,245 cells down to a worst slack of 0.549 ns, one
picosecond under its aim of 0.55 ns (the margin plus 0.05 ns), and the router
then took the whole recovery back; ``tools/logs/power_recovery.txt`` holds
the lines. In the two 160 MHz layouts the worst slack before the recovery,
0.468 and 0.550 ns, lay under the aim, 0.50 and 0.70 ns, and the recovery
changed nothing but the wires of the nets that it tried. Only
``tical_narrow`` had been recovered (1,790 cells). Release 1.8's
documents said that every layout was.

The ECO stage now tries a recovery that left the worst slack where it was
again, 0.01 ns higher, up to five times, and leaves the recovery out where
the worst slack is not above the aim (commit ``c01637b``). Built so, with
the two ``tical_narrow`` changes (commit ``a786c4f``), in mW with fill:

=====================  =============  =============  ==============  ====================
figure                 ``tical``      ``tical_160``  ``tical_narrow  ``tical_narrow_160``
                                                     (A+C)``
=====================  =============  =============  ==============  ====================
recovery               2,523 cells    none           1,790 cells     none
                       at 0.56 ns     (0.468 ns)                     (0.550 ns)
logic, release 1.8     21.496         23.593         20.731          23.520
logic, now             21.401         23.583         20.705          23.510
total, now             40.383         45.267         39.682          45.189
SRAMs, now             18.9818        21.6832        18.9771         21.6794
clock network, now     4.705          4.320          4.171           4.381
setup with fill, ns    +0.463         +0.394         +0.281          +0.514
=====================  =============  =============  ==============  ====================

``tical`` gave 0.095 mW of logic back and kept +0.463 ns with fill (+0.848
ns before). The 160 MHz layouts moved by 0.010 mW, within the spread, because
the tried and taken-back recovery no longer unwires any net.

``tical``'s SRAMs
-----------------

``tical``'s SRAM power with fill is 18.981794 mW in run ``signoff-1.8`` and
in this build, against release 1.7's 18.981593 mW: 0.0002 mW above it. The
own power script, run again on both layouts with each one's activity, gives
each macro's power; the eight SRAMs moved by -0.0037 to +0.0047 mW each,
with the slews at their clock, address, data and enable pins, and the sum by
+0.0002 mW:

======================  ==============  ==============  ===========
SRAM                    release 1.7     release 1.8     change, mW
======================  ==============  ==============  ===========
``u_stage_ram0``        4.187738        4.192433        +0.004695
``u_stage_ram1``        4.196435        4.192777        -0.003658
``u_stage_ram2``        4.181311        4.183870        +0.002559
``u_stage_ram3``        4.190046        4.187649        -0.002397
``u_cap_ram0``          0.833618        0.833503        -0.000115
``u_cap_ram1``          0.834243        0.833504        -0.000739
``u_acc_ram``           0.297826        0.297697        -0.000129
``u_win_ram``           0.260376        0.260376        0.000000
======================  ==============  ==============  ===========

No cause larger than the pins' slews between two placements was found.
The two macros that rose most, ``u_stage_ram0`` and ``u_stage_ram2``, see
sharper clock edges than in release 1.7 (62 and 25 ps against 91 ps at the
typical corner, read in the same sessions), so slower edges at those clock
pins would likely take the miss back; they would also move the SRAMs' clock
lead, and no such measure was built. No attempt was made on this miss. ``tical``'s SRAMs drew 18.980 mW in
the release's first clean build (run ``slew-bound-1.8``) and 18.9818 mW in
run ``signoff-1.8`` and in this build, which share the placement. The miss
stays in the pending row ``power-1.7``.

Outcome
-------

Run ``signoff-1.8-final``, a clean ``make signoff`` of commit ``a786c4f``,
built all four layouts again and gave every ECO, timing and power figure of
the builds above to the last digit, with SIGNOFF PASS on all four. Its
figures are the release's.
