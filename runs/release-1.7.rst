Release bars of release 1.7 (run release-1.7)
=============================================

This run is ``signoff run signoff/LEVEL.toml --release -j 7 --out
build/release/LEVEL`` of each of the four levels, in the clone of run
``signoff-1.7`` (commit ``19b6bc3``), on that run's filled layouts. The
release bars allow no open item, and the record check compares every figure
with ``runs/signoff.csv`` as run ``signoff-1.7`` wrote it (18 of 18 items
passed in each). All four passed::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules, so the
release's DRC took 635 to 669 s, against 1,264 to 1,316 s for the full rules
in run ``signoff-1.7``. The runs took 14 to 16 minutes each, two at a time
on seven threads; the first ``tical_narrow`` run was started by mistake in
the working checkout rather than the clone, stopped after about three
minutes, and run again in the clone, whose result is the one above.

``signoff lock`` passed in the same clone::

    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The project's one row in ``signoff/pending`` (``fill-extraction``) names no
sign-off check, so it does not change a verdict.

Not run here: the hand-off views, which run ``handoff-1.7`` made and
checked, and the sign-off's timing and power with fill, which its extraction
cannot give.
