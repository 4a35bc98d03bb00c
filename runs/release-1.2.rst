Release 1.2
===========

After run signoff-1.2, ``signoff run --release`` judged each outline's
spare-cell layout in the same clone of commit ``f2d41d1``, each with its own
output folder. A release run holds the release bars: nothing may be open, and
coverage and mutants count the design's own testbench alone, whose ``window``
run now holds the words past the 256th. The record check compared every main
figure with ``runs/signoff.csv`` as signoff-1.2 wrote it.

::

    signoff run signoff/tical.toml --release --out build/signoff/release_tical -j 8
    SIGNOFF PASS tical: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/tical_narrow.toml --release --out build/signoff/release_tical_narrow -j 8
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults

==========================  ==============  ================
figure                      ``tical``       ``tical_narrow``
==========================  ==============  ================
setup slack, slow, ns       +0.899          +0.721
hold slack, fast, ns        +0.043          +0.062
lines, branches             100%, 99.8%     100%, 99.8%
mutants, all and control    96.7%, 95%      96.7%, 95%
wall time                   13 minutes      12 minutes
==========================  ==============  ================

The bench alone leaves one branch uncovered, the scan-mode side of the reset
synchronizer, which the extra bench run with ``scan_mode`` covers; the
accumulator's saturation stays excluded with its reason. The release runs did
not run the kit's extra DRC rules, which the sign-off leaves out of a release
of over 10,000 cells::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran and passed in the full runs of signoff-1.2. The two release
runs overlapped with the end of signoff-1.2 and with each other on the same
machine, so their wall times are longer than alone.
