Release 1.0
===========

After run signoff-release, ``signoff run --release`` judged each outline's
final layout in the same clone of commit ``c069b8e``, each with its own
output folder. A release run holds the release bars: nothing may be open,
and coverage and mutants count the design's own testbench alone. Both
passed, in 13.5 minutes each on 8 threads.

::

    signoff run signoff/tical.toml --release --out build/signoff/release_tical -j 8
    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/tical_narrow.toml --release --out build/signoff/release_tical_narrow -j 8
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults

==========================  ==============  ================
figure                      ``tical``       ``tical_narrow``
==========================  ==============  ================
setup slack, slow, ns       +0.899          +0.721
hold slack, fast, ns        +0.043          +0.062
lines, branches             100%, 99.8%     100%, 99.8%
mutants, all                96.7%           96.7%
==========================  ==============  ================

The release runs did not run the kit's extra DRC rules, which the sign-off
leaves out of a release of over 10,000 cells. Those rules ran and passed in
the full runs of signoff-release (DRC in about 21 minutes for each outline).
