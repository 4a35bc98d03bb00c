Release 1.3
===========

After run signoff-1.3, ``signoff run --release`` judged each outline's
release 1.3 layout in the same clone of commit ``fbaaee7``, each with its own
output folder. A release run holds the release bars: nothing may be open, and
coverage and mutants count the design's own testbench alone, whose ``resets``
run now drops ``rst_n`` alone around a frame's fourth byte. The record check
compared every main figure with ``runs/signoff.csv`` as signoff-1.3 wrote it.

::

    signoff run signoff/tical.toml --release --out build/signoff/release_tical -j 4
    SIGNOFF PASS tical: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/tical_narrow.toml --release --out build/signoff/release_tical_narrow -j 4
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults

==========================  ==============  ================
figure                      ``tical``       ``tical_narrow``
==========================  ==============  ================
setup slack, slow, ns       +0.899          +0.721
hold slack, fast, ns        +0.043          +0.062
lines, branches             100%, 99.8%     100%, 99.8%
mutants, all and control    96.7%, 95%      96.7%, 95%
==========================  ==============  ================

As in release 1.2, the bench alone leaves the scan-mode side of the reset
synchronizer uncovered, which the extra bench run with ``scan_mode`` covers,
and the accumulator's saturation stays excluded with its reason. The release
runs did not run the kit's extra DRC rules, which the sign-off leaves out of
a release of over 10,000 cells::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran and passed in the full runs of signoff-1.3. The two release
runs ran side by side with ``make handoff`` on the same machine.
