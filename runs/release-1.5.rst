Release bars of release 1.5 (run release-1.5)
=============================================

This run is ``signoff run signoff/LEVEL.toml --release`` of each of the four
levels, in the clone of run ``signoff-1.5`` (commit ``f70e8d0``), on that
run's layouts, with ``--out build/release/LEVEL``. The release bars allow no
open item, and the record check compares every figure with
``runs/signoff.csv`` as run ``signoff-1.5`` wrote it. All four passed::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

The wide levels freeze nothing, since each is judged against its own
synthesis (design review, PR-3). No level lists a rebuilt view, a hardened
block or a fault case. The two wide runs took about 17 minutes each and the
two narrow ones about 15, two at a time on four and six threads.

``signoff lock`` passed on the same commit: none of the 84 locked files is
missing or changed, and the pending list holds no row.

Not run here: the hand-off views, which run ``handoff-1.5`` made and checked.
