Release bars of release 1.9 (run release-1.9)
=============================================

This run is ``signoff run signoff/LEVEL.toml --release -j 2 --out
build/release/LEVEL`` of each of the four levels, in the clone of run
``signoff-1.9-final`` (commit ``86d7b0e``), on that run's filled layouts.
The runs of ``tical`` and ``tical_160`` started once their sign-offs had
written their figures, beside the rest of ``make signoff``, and took 42 and
43 minutes; those of ``tical_narrow`` and ``tical_narrow_160`` followed and
took 31 minutes each. The release bars allow no open item, and the record
check compares every figure with ``runs/signoff.csv`` as run
``signoff-1.9-final`` wrote it. All four passed, with the record check 18 of
18 in each::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

The release's DRC leaves out the kit's extra rules above 10,000 cells and
took 1,067 to 1,853 s. ``signoff lock`` passed in the working checkout on
the same day (``LOCK PASS``). The project's rows in ``signoff/pending`` name
no sign-off check, so they do not change a verdict. The own floorplan check
that fails on ``tical_narrow_160`` (pending row
``floorplan-density-tical_narrow_160``) is the project's, not the
sign-off's.

The release sign-offs of ``tical`` and ``tical_160`` in the clone of run
``signoff-1.9`` (0.8 ns bound) passed too, with 30 items each; its narrow
layouts' release runs were stopped when the bound was changed.
