Release bars of release 1.8, final build (run release-1.8-final)
================================================================

This run is ``signoff run signoff/LEVEL.toml --release -j 4 --out
build/release/LEVEL`` of each of the four levels, in the clone of run
``signoff-1.8-final`` (commit ``a786c4f``), on that run's filled layouts.
The runs of ``tical`` and ``tical_160`` started once their sign-offs had
written their figures, beside the rest of ``make signoff``, and took 35 and
37 minutes; those of ``tical_narrow`` and ``tical_narrow_160`` followed and
took 28 minutes each. The release bars allow no open item, and the record
check compares every figure with ``runs/signoff.csv`` as run
``signoff-1.8-final`` wrote it. All four passed, with the record check 18 of
18 in each::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

The release's DRC leaves out the kit's extra rules above 10,000 cells and
took 1,104 to 1,564 s. ``signoff lock`` passed in the working checkout on
the same day (``LOCK PASS``). The project's rows in ``signoff/pending`` name
no sign-off check, so they do not change a verdict.

The figures against release 1.7, with the worst paths with fill, are in the
record of run ``signoff-1.8-final``; those of run ``signoff-1.8``, which this
build replaces, in ``runs/release-1.8.rst``.

Worst paths with fill
---------------------

The own timing with fill, functional mode at the slow corner with 5% OCV and
the setup uncertainty (``make -f scripts/fill_analysis.mk fill-cost``), in
run ``signoff-1.8-final``:

======================  =========  ======================================================  ==========
level                   worst, ns  endpoint with the largest fill cost                     cost, ns
======================  =========  ======================================================  ==========
``tical``               +0.463     ``u_peak.entry_bin[4]``                                 0.245
``tical_narrow``        +0.281     ``u_readout.u_inverse_dft.odd_held[19]``                0.242
``tical_160``           +0.394     ``u_readout.cycle[1]``                                  0.333
``tical_narrow_160``    +0.514     ``u_solver.skew_numerator[7][19]``                      0.177
======================  =========  ======================================================  ==========
