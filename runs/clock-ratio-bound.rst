Clock ratio at the bound
========================

The interface description of release 1.2 said that frames for this node that
start 8 ``ring_clk`` cycles apart never get BUSY while the ``clk`` period is at
most two thirds of the ``ring_clk`` period. The main domain answers each edge
of the request within three ``clk`` cycles, and each half of the round trip
must then be seen by the other side within two ``ring_clk`` cycles. At exactly
two thirds the acknowledge can take the whole two ``ring_clk`` periods, which
leaves nothing for register delay and synchronizer setup. Run
``clock-ratio-bound`` ran the ``ring`` and ``resets`` runs at that bound and
just past it, in Verilator and in the simulator, with the bench of commit
``088e5eb`` on the release 1.3 RTL.


Time resolution
---------------

The bench runs at ``1ns/1ps`` and toggles each clock every half period. Both
simulators round the half period to 1 ps, so ``+period_ns=13.3333`` gives a
13.334 ns ``clk``, measured over   1,000 edges in each. Two thirds of 20 ns is
therefore out of reach: the nearest periods are 13.332 ns (inside) and
13.334 ns (beyond). Exact ratios   need other ``ring_clk`` periods, such as
20 ns against 30 ns or 13.332 ns   against 19.998 ns. At an exact ratio the
alignment of the two clocks repeats every two ``ring_clk`` cycles, so a run
sees only the alignments that its ``ring_clk`` phase gives. The bench now
takes ``+ring_phase_ns`` for that, and it computes its own clock edges with
the same rounding and prints the periods that it runs at.


Results
-------

The third column is three ``clk`` periods less two ``ring_clk`` periods. A
phase of 10 ns at 20 ns against 30 ns, and of 6.666 ns at 13.332 ns against
19.998 ns, puts every other ``ring_clk`` edge on a ``clk`` edge. Each cell
gives the failed checks. Every failure is a frame that starts 8 cycles after
an accepted one and comes back BUSY, or follows from an access that came back
BUSY where the run expected it to be accepted.

==========  ============  ==========  ========  ==========  ==========  ==========  ==========
``clk``     ``ring_clk``  phase       3T - 2P   ring,       ring,       resets,     resets,
                                                Verilator   simulator   Verilator   simulator
==========  ============  ==========  ========  ==========  ==========  ==========  ==========
13.33 ns    20 ns         the run's   -10 ps    pass        pass        pass        pass
13.332 ns   20 ns         the run's   -4 ps     pass        pass        pass        pass
13.334 ns   20 ns         the run's   +2 ps     pass        pass        pass        1
13.34 ns    20 ns         the run's   +20 ps    2           3           3           2
13.4 ns     20 ns         the run's   +200 ps   31          35          112         94
20 ns       30 ns         the run's   0         pass        pass        pass        pass
20 ns       30 ns         9.7 ns      0         pass        pass        pass        pass
20 ns       30 ns         10 ns       0         33          30          91          96
13.332 ns   19.998 ns     6.665 ns    0         pass        pass        pass        pass
13.332 ns   19.998 ns     6.666 ns    0         33          30          91          96
19.99 ns    30 ns         the run's   -30 ps    pass        pass        pass        pass
20.01 ns    30 ns         the run's   +30 ps    3           2           3           3
26.66 ns    40 ns         the run's   -20 ps    pass        pass        pass        pass
26.67 ns    40 ns         the run's   +10 ps    pass        pass        3           pass
==========  ============  ==========  ========  ==========  ==========  ==========  ==========

The ring run starts ``ring_clk`` at 3.1 ns and the resets run at 7.7 ns. In
Verilator, 20 ns against 30 ns also passed at phases of 0.3, 1.5, 4.5, 6, 9,
10.3, 13.1 and 25 ns, and failed at 20 ns, where the edges meet again. A
typical failure, at 20 ns against 30 ns with the edges meeting:

.. code-block:: text

   [760.5 ns] FAIL frame  read 01 at edge 25: BUSY although the last access was accepted at edge 17 (interface, Frames)


What the runs show
------------------

Every ratio with three ``clk`` periods shorter than two ``ring_clk`` periods
passed, down to 4 ps short, and in those runs the phase drifts through every
alignment. At exactly two thirds the runs pass wherever no ``clk`` edge meets a
``ring_clk`` edge, even 1 ps away, and fail where they meet. In RTL a signal
that changes at an edge is sampled with its old value there, so a meeting of
edges is the case in which the acknowledge arrives just too late, with no
margin at all. Past two thirds, BUSY comes back at drifting phases. How often
depends on how wide the failing window is, which is the excess of three
``clk`` periods over two ``ring_clk`` periods, and on how often the drift
crosses it, so at 2 ps and 10 ps past the bound only one of the four runs
failed.

The runs therefore support a ``clk`` period strictly below two thirds of the
``ring_clk`` period, and the exact bound fails. The interface description now
says so. In the layout the margin must also hold the clock-to-output delay and
setup time of both crossings, which simulation does not model. In the timing
excerpts of runs ``signoff-1.1-first`` and ``signoff-both`` the clock-to-output
delay of an ``sg13g2_sdfrbpq_1`` is 0.15 to 0.32 ns, far more than the 10 ps
that a 13.33 ns ``clk`` leaves against a 20 ns ``ring_clk``.


Changes
-------

The extra bench of the sign-off configuration ran the ``ring`` and ``resets``
runs at exactly 20 ns against 30 ns, at their own phases, where the edges
never meet, so it passed without testing the worst alignment. It now runs them
at 19.99 ns against 30 ns, 30 ps inside the bound, where the phase drifts
through every alignment, and both pass in both simulators. The runs at
13.33 ns stay, 10 ps inside. A r  un at the exact bound with the edges meeting
was not added, because it fails.


Not checked
-----------

Every run used seed 1. The phases at exactly 20 ns against 30 ns were tried
in Verilator only, but for 9.7 and 10 ns. No gate-level simulation or timing
of the crossings with real delays was run, and the 10 ps margin of the
specification's slowest ``clk`` was not checked against the layout.
