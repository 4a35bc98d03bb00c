Release bars of release 1.6 (run release-1.6)
=============================================

This run is ``signoff run signoff/LEVEL.toml --release`` of each of the four
levels, in the clone of run ``signoff-1.6`` (commit ``0433f3f``), on that
run's filled layouts, with ``--out build/release/LEVEL``. The release bars
allow no open item, and the record check compares every figure with
``runs/signoff.csv`` as run ``signoff-1.6`` wrote it. All four passed::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules, so the
release's DRC of the filled layouts took 731 to 889 s, against 1,382 to
1,461 s for the full rules in run ``signoff-1.6``. The runs took 17 to 19
minutes each, two at a time on four threads, beside the hand-off.

``signoff lock`` passed on the same commit: none of the 84 locked files is
missing or changed. The project's own rows in ``signoff/pending``
(``fill-extraction`` and ``check-layers-keepout``) were added after this
commit; their keys name no sign-off check, so they do not change a verdict.

Not run here: the hand-off views, which run ``handoff-1.6`` made and
checked, and the sign-off's timing and power with fill, which its extraction
cannot give.
