Release bars of release 1.8 (run release-1.8)
=============================================

This run is ``signoff run signoff/LEVEL.toml --release -j 7 --out
build/release/LEVEL`` of each of the four levels, in the clone of run
``signoff-1.8`` (commit ``f3bb45f``), on that run's filled layouts, two at a
time. The release bars allow no open item, and the record check compares
every figure with ``runs/signoff.csv`` as run ``signoff-1.8`` wrote it.
All four passed, with the record check 18 of 18 in each::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tical_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow_160: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules, so the
release's DRC took 825 to 1,005 s, against 1,606 to 1,690 s for the full
rules in run ``signoff-1.8``. The runs took 20 to 23 minutes each, two at a
time on seven threads, the first pair beside the hand-off run.

``signoff lock`` passed in the same clone::

    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The project's rows in ``signoff/pending`` name no sign-off check, so they do
not change a verdict.

Against release 1.7
-------------------

The release's figures from the sign-off, without fill, and from the own
timing and power with fill (run ``signoff-1.8``), release 1.7's (runs
``release-1.7`` and ``signoff-1.7``) in parentheses:

=============================  ===============  ================  ===============  ====================
figure                         ``tical``        ``tical_narrow``  ``tical_160``    ``tical_narrow_160``
=============================  ===============  ================  ===============  ====================
setup slack, sign-off, ns      +0.942 (+0.855)  +0.541 (+0.892)   +0.458 (+0.459)  +0.603 (+0.540)
hold slack, sign-off, ns       +0.064 (+0.034)  +0.073 (+0.071)   +0.079 (+0.078)  +0.078 (+0.077)
power, sign-off, mW            40.081 (40.097)  39.338 (39.312)   44.857 (45.835)  44.812 (45.860)
setup slack with fill, ns      +0.848 (+0.757)  +0.404 (+0.620)   +0.390 (+0.266)  +0.516 (+0.288)
power with fill, mW            40.477 (40.488)  39.708 (39.685)   45.276 (46.283)  45.200 (46.262)
=============================  ===============  ================  ===============  ====================

The worst setup paths with fill are no longer the readout's long wires in
the 160 MHz layouts: ``tical_160``'s is ``u_solver.u_multiplier.product[0]``
to ``u_solver.skew_denominator[56]`` (+0.390 ns) and ``tical_narrow_160``'s
``u_fft.u_butterfly.operand_b_re[2]`` to
``u_fft.u_butterfly.low_product[0][23]`` (+0.516 ns), where release 1.7 had
``u_readout.cycle[1]`` to ``u_readout.u_inverse_dft.odd_sum[3][35]``
(+0.266 ns) and the reset net from ``u_main_reset.released`` (+0.288 ns).
``tical_narrow``'s worst path with fill, ``u_readout.cycle[0]`` to
``u_readout.u_alignment.sum_b[34]`` (+0.404 ns), is 0.216 ns below release
1.7's: the ECO stage left it at +0.541 ns without fill against a 0.50 ns
margin, and the fill took 0.137 ns. The record of run
``signoff-1.8`` lists three paths of each layout.

Not run here: the hand-off views, which run ``handoff-1.8`` made and
checked, and the sign-off's timing and power with fill, which its extraction
cannot give.
