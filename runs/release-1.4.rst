Release 1.4
===========

After run signoff-1.4, ``signoff run --release`` judged all four layouts in
the same clone, brought to commit ``490f3fb``, which changes no layout,
constraint or sign-off input of commit ``3ae5195``. Each run had its own
output folder, and two ran side by side at a time, the first two beside
``make handoff``. A release run holds the release bars: nothing may be open,
and coverage and mutants count the design's own testbench alone. The record
check compared every main figure with ``runs/signoff.csv`` as signoff-1.4
wrote it.

::

    signoff run signoff/tical.toml --release -j 4 --out build/signoff/release_tical
    SIGNOFF PASS tical: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/tical_narrow.toml --release -j 4 --out build/signoff/release_tical_narrow
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    signoff run signoff/tical_160.toml --release -j 4 --out build/signoff/release_tical_160
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/tical_narrow_160.toml --release -j 4 --out build/signoff/release_tical_narrow_160
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

Each run took 15 to 16 minutes. ``tical_160`` has no frozen table, because
it is built from the RTL and not as an ECO of another layout.

==========================  ==============  ================  ===============  ==================
figure                      ``tical``       ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
==========================  ==============  ================  ===============  ==================
``clk`` period, ns          7.142           7.142             6.25             6.25
setup slack, slow, ns       +0.899          +0.721            +0.425           +0.327
hold slack, fast, ns        +0.043          +0.062            +0.060           +0.056
==========================  ==============  ================  ===============  ==================

As in release 1.3, the release runs did not run the kit's extra DRC rules,
which the sign-off leaves out of a release of over 10,000 cells::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

Those rules ran and passed in the full runs of signoff-1.4.
