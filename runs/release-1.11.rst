Release bars of release 1.11 (run release-1.11)
===============================================

This run is ``signoff run signoff/LEVEL.toml --release -j 2 --out
build/release/LEVEL`` of each of the four levels, in the clone of run
``signoff-1.11`` (commit ``bdcd6d1``), on that run's filled layouts. The
runs of ``tical`` and ``tical_160`` started once their sign-offs had written
their figures, beside the rest of ``make signoff``; those of
``tical_narrow`` and ``tical_narrow_160`` followed theirs. Each ended with
exit status 0. The release bars allow no open item, and the record check
compares every figure with ``runs/signoff.csv`` as run ``signoff-1.11`` wrote
it. All four passed, with the record check 18 of 18 in each::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

The release's DRC took 1,380 to 1,654 s. ``signoff lock`` passed in the
working checkout on the same day (``LOCK PASS``). The project's rows in
``signoff/pending`` name no sign-off check, so they do not change a verdict;
``tical_narrow_160``'s clock network, which misses its target (pending row
``clock-tical_narrow_160``), is the project's target, not the sign-off's.
