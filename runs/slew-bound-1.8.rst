Slew bound of the ECO stage and the margins of release 1.8
==========================================================

The first clean build of release 1.8 (run ``signoff-1.8-first``) missed the
floor of 0.2 ns of setup slack with fill in ``tical_160``. This record gives
that run's figures, the cause, the bound on the data nets' slew that the ECO
stage now keeps, and the repair margins that follow from the fill cost
measured with it (design review TF-1 and TF-3).

The first clean build (run signoff-1.8-first)
---------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of commit
``cc54548`` with ``build/`` empty, two grades side by side on seven threads
each, and took 118 minutes. It ended with exit status 2. The four sign-offs
passed (``SIGNOFF PASS``: 29 / 30 / 29 / 30 checks), every own check of each
grade passed, ``fill-repeat`` gave the same fill and ``make sim`` passed,
but ``make tones-check`` failed on one line::

    Only in tests/cases: fuse_bank_standin.csv
    tones_check: the committed cases differ from what tests/gen_cases.py writes

The fuse-bank stand-in's table is a layout case that the case generator does
not write. The comparison now leaves that one file out, and the check passed
36 of 36 afterwards in the working checkout.

The own timing with fill of that run, functional mode at the slow corner with
5% OCV and the setup uncertainty, in ns:

======================  ============  =========  ===========  =======================
level                   without fill  with fill  worst cost   largest endpoint cost
======================  ============  =========  ===========  =======================
``tical``               +0.639        +0.455     0.184        0.277
``tical_narrow``        +0.544        +0.437     0.108        0.288
``tical_160``           +0.556        +0.168     0.388        0.532
``tical_narrow_160``    +0.648        +0.565     0.082        0.315
======================  ============  =========  ===========  =======================

``tical_160`` ended 0.032 ns below the floor. Its two largest costs were
``u_readout.group_bin[7]`` (0.891 ns without fill, 0.359 ns with) and
``u_readout.u_inverse_dft.odd_held[22]`` (0.589 and 0.168 ns). On the second
path one ``sg13g2_o21ai_1`` drives 0.122 pF of wire with fill and takes 1.51
ns with a 1.83 ns slew; on the first a ``sg13g2_buf_1`` (sized down from
``sg13g2_buf_2`` by the power recovery) drives 0.150 pF with 0.94 ns of
slew. The o21ai_1 was the synthesis's own cell: no repair touched it,
because its path had more slack than the margin without fill.

Power with fill of that run, in mW, against release 1.7 (in parentheses):

======================  =================  =================  =================  ====================
class                   ``tical``          ``tical_narrow``   ``tical_160``      ``tical_narrow_160``
======================  =================  =================  =================  ====================
total                   40.190 (40.488)    39.854 (39.685)    45.898 (46.283)    45.294 (46.262)
SRAMs                   18.980 (18.982)    18.979 (18.979)    21.674 (21.685)    21.676 (21.681)
clock network           4.583              4.455              4.976              4.449
logic                   21.210 (21.506)    20.875 (20.706)    24.224 (24.597)    23.618 (24.580)
======================  =================  =================  =================  ====================

The cause: weak drivers on long wires
-------------------------------------

A driver's delay grows with the capacitance that the fill adds to its wire
in proportion to its own resistance, and its slow edge slows the next gate
too, so a weak cell on a long wire carries most of a path's fill cost. The
library lets a cell's output reach several ns of slew, and the sign-off's
electrical checks pass at those limits. In the first build's ``tical_160``
without fill, 476 data drivers had a slew above 0.625 ns (a tenth of the
clock period) at one of their loads, 301 above 0.75 ns, 100 above 1 ns and
2 above 1.5 ns; with fill 578, 387, 154 and 10 (own timing, slow corner).

The ECO stage now bounds the slew of every data net at about a tenth of the
clock period (``ECO_MAX_SLEW``: 0.70 ns at 140 MHz, 0.62 ns at 160 MHz), in
its own session only: its electrical repair mends every net above the bound
before the power recovery, and again after it, so that no downsized driver
is left above it. The written constraints do not change.

With the bound, at the same margins
-----------------------------------

The layouts were built again in the working checkout with the bound and the
first build's margins (0.60 / 0.50 / 0.55 / 0.65 ns). The ECO stage mended
1,271 / 1,120 / 1,971 / 1,792 slew, capacitance or fanout misses at its
start (204 buffers inserted in ``tical``, 338 in ``tical_160``); 5 / 10 / 51
/ 0 slews stayed above the bound, at a corner or pin that the repair could
not mend. Timing from ``make -f scripts/fill_analysis.mk fill-cost``, power
from the sign-off's power check alone (``--only power``) and the own power
script with fill:

======================  ===========  ===========  ===============  ===============
level                   with fill    largest      logic with fill  total with fill
                        ns           cost, ns     mW               mW
======================  ===========  ===========  ===============  ===============
``tical``               +0.466       0.236        21.310           40.295
``tical_narrow``        +0.363       0.205        20.996           39.974
``tical_160``           +0.428       0.172        24.386           46.062
``tical_narrow_160``    +0.575       0.191        23.662           45.337
======================  ===========  ===========  ===============  ===============

The bound took the largest cost on one endpoint from 0.28 to 0.53 ns down to
0.17 to 0.24 ns, and ``tical_160`` from +0.168 to +0.428 ns with fill. It
cost 0.10 to 0.16 mW of logic power, which left ``tical_160`` 0.046 mW of
headroom on the release 1.5 aim (logic at most 24.432 mW).

Margins
-------

Design review TF-3 sets each layout's margin at 0.2 ns plus its measured
fill cost. With the bound the measured cost fell, so the margins were set to
0.2 ns, plus the largest cost on one endpoint above, plus 0.05 ns for the
spread between builds (the first build's and this build's worst costs
differ by up to 0.07 ns), rounded up to 0.05 ns: 0.50 / 0.50 / 0.45 / 0.45
ns in place of 0.60 / 0.50 / 0.55 / 0.65 ns, and the layouts were built once
more in the working checkout (commit ``a704cf7``):

======================  ======  ===========  ===========  ===============  ===============
level                   margin  with fill    largest      logic with fill  total with fill
                        ns      ns           cost, ns     mW               mW
======================  ======  ===========  ===========  ===============  ===============
``tical``               0.50    +0.425       0.306        21.337           40.317
``tical_narrow``        0.50    +0.363       0.205        as above         as above
``tical_160``           0.45    +0.439       0.179        24.378           46.059
``tical_narrow_160``    0.45    +0.1996      0.252        not run          not run
======================  ======  ===========  ===========  ===============  ===============

This build was incremental, and it was not a clean one: the flow redid the
placement's repair and every later step, but kept the floorplan and global
placement of the build before, whose timing repair and timing-driven
placement had used the earlier margin. The flow's stamps now include the
grade's and outline's settings at the floorplan step (commit ``b3acc31``).
The release run, from a clean clone, gave different placements (for
example ``tical``'s ECO stage started at +0.938 ns in place of +1.066 ns),
so the release's figures are those of run ``signoff-1.8``, not these.
``tical_narrow`` came out as in the build before. The lower margins did not lower the power:
the repairs that the slew bound adds dominate, and the power recovery stops
at the bound. ``tical_narrow_160`` at 0.45 ns ended 0.0004 ns below the
floor, on the reset net from ``u_main_reset.released`` to
``u_solver.prepare_field[1]``, which lost 0.252 ns to the fill. It keeps
0.65 ns (commit ``f3bb45f``), where it had +0.575 ns with fill in the build
before, so its margin holds 0.2 ns of allowance over its largest measured
cost. The release run ``signoff-1.8`` builds the layouts from these
settings.

Not checked
-----------

* The second development build kept an earlier floorplan and global
  placement (above), so its figures do not stand for the margins alone.
* The power of these development builds comes from the sign-off's power
  check run alone on each, with its own workload run, and the own power
  script with fill; no other sign-off check ran on them.
* The bound's value was not searched: a tenth of the clock period was taken
  as the usual data slew limit, and no other value was built.
* 5 to 51 nets per layout stay above the bound after the ECO stage's
  repair; they were not listed one by one.
* ``tical_160`` keeps 0.054 mW of logic power headroom on the release 1.5 aim
  with the bound, against a target of 0.2 mW.
