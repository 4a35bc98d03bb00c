Main reset at the ring node (release 1.3)
=========================================

The ring node keeps a copy of the main domain's reset in a two-flop
synchronizer on ``ring_clk`` (``u_main_reset_sync``). In release 1.2 that
synchronizer was cleared only by the ring-domain reset, so when ``rst_n`` fell
with the ring idle, ``main_rst_n`` asserted at once but the node's copy stayed
high for two more ``ring_clk`` edges. A frame for this node whose fourth byte
was sampled at one of those edges came back ACCEPTED with NOT_READY clear. Its
request was withdrawn at the next edge, and the next frame reported DROPPED.
The requirements say that no port accepts a transfer while the logic behind it
is in reset, and the interface description defines NOT_READY as the main
domain being in reset. This is finding V13-1 of the design review.

Commit ``d852cf7`` clears the copy with the AND of the ring-domain reset and
``main_rst_n``, so it falls as soon as ``rst_n`` does and still rises through
both flip-flops. The RTL of release 1.2 is that of ``f2d41d1``, which equals
the RTL of ``d852cf7^``.


The test
--------

The ``resets`` run now ends with a sweep of ``rst_n`` alone across a write.
The ring is idle and every access closed when the write is sent. It goes to a
register that ``rst_n`` returns to its reset value (GUARD, FLOOR,
SKIP_FRACTION, OFFSET_LIMIT, OFFSET_GUARD or AVERAGE), with a value other than
that reset value. ``rst_n`` falls 0.5, 2.4, 5.2, 9.8, 14.6 and 19.3 ns (at a
20 ns ``ring_clk``) before each edge from the third before to the first after
the edge that samples the fourth byte, 30 falls in all, each held for four
``ring_clk`` cycles. A fall that lands within 0.3 ns of a ``clk`` edge is moved
away from the ``ring_clk`` edge it precedes, and a check fails if it leaves its
``ring_clk`` cycle. The falls met ``clk`` from 0.3 to 6.7 ns after one of its
edges at 7.142 ns.

The expectations come from the interface description (section Resets) and the
requirement, not from the RTL:

* A frame whose fourth byte is sampled after the fall gets NOT_READY and not
  ACCEPTED, and the next frame for this node has DROPPED clear.
* A frame sampled before the fall was accepted before the reset. It gets
  ACCEPTED, and the next frame reports DROPPED.
* The next frame reads the register back, and a later read repeats it until
  one is accepted. Both must return the reset value, so the write never lands.

RTL has no setup window, so the order in simulation is the order of the
events, and the bench keeps each fall at least 0.3 ns from both clocks.


Changed expectations
--------------------

The bench judges the status of every returned frame. It expected NOT_READY only
when ``rst_n`` had fallen at least three ``ring_clk`` cycles before the frame's
first byte, that is six edges before its fourth byte, so a frame with its
fourth byte at the first edges after the fall could come back ACCEPTED without
a failure. It now expects NOT_READY for every frame whose fourth byte is
sampled after the fall while ``rst_n`` is still low, because the interface
gives NOT_READY from the first ``ring_clk`` edge after the fall. With that
change the ``window`` run, which pulses ``rst_n`` in the middle of ring
traffic, also fails on the release 1.2 RTL. It passes on release 1.3, where
the write is refused and sent again.

While the sweep was being written, the bench's computed clock edges turned out
to lie 0.5 ns before the real ones, because both clocks start 0.5 ns after
time zero. An asynchronous event that the bench meant to keep 0.3 ns off both
clocks could land up to 0.2 ns from an edge, or on it. The edge functions now
include that start, and the bench rounds each half period to the 1 ps time
precision, as the simulators do. The sweeps of the run now lie where they are
printed. The ``read of ID`` sweep, for example, printed as 4 to 91 ns after
the fourth byte, fell 0.5 ns earlier than printed before the change. In
Verilator this moved the check counts of the twelve runs by at most six.


Release 1.2
-----------

In run ``resets-1.3-on-1.2``, the bench of commit ``088e5eb`` was built against
the RTL of ``d852cf7^`` in a scratch copy of the tree. The sign-off's bench
check fails the ``resets`` and ``window`` runs:

.. code-block:: text

   fail run/test=resets: BENCH FAIL, after: [234868.2 ns] FAIL frame write 04 at edge 11743: status 00000101, expected NOT_READY while rst_n is low (interface, Resets)
   fail run/test=window: BENCH FAIL, after: [212307.1 ns] FAIL frame write 0b at edge 10615: status 00000101, expected NOT_READY while rst_n is low (interface, Resets)

Twelve of the 30 writes fail, those whose fourth byte comes at the first or
second ``ring_clk`` edge after the fall, at every lead from 0.5 to 19.3 ns.
Each fails four checks, two of the bench's frame judge and two of the sweep.
Writes with the fall three or four edges before the fourth byte get NOT_READY,
and those with the fall after it are accepted and reported DROPPED, as they
should be:

.. code-block:: text

   [234868.2 ns] FAIL frame write 04 at edge 11743: status 00000101, expected NOT_READY while rst_n is low (interface, Resets)
   [234907.7 ns] FAIL write of 09 to 04 with rst_n 20.5 ns before its fourth byte's edge 11743: status 00000101, expected NOT_READY and not ACCEPTED (interface, Resets)
   [235028.2 ns] FAIL frame  read 04 at edge 11751: DROPPED without an access that a main reset met
   [235048.2 ns] FAIL write of 09 to 04 with rst_n 20.5 ns before its fourth byte's edge 11743: next frame has status 00010001, DROPPED for an access accepted after rst_n fell (interface, Frames)
   [239727.7 ns] FAIL write of 03 to 04 with rst_n 0.5 ns before its fourth byte's edge 11983: status 00000101, expected NOT_READY and not ACCEPTED (interface, Resets)
   [252448.2 ns] 11266 checks, 48 failures

The register read-back passes on release 1.2, because the withdrawn request
never reaches the main domain while it is in reset. The fault shows only in
the status bits.


Release 1.3
-----------

Run ``resets-1.3`` repeated everything on the tree of ``088e5eb``. The bench
check, ``make sim`` and the runs of the extra benches pass. In the sign-off's
names, ``test=resets,period_ns=19.99,ring_period_ns=30`` replaces the run at
exactly 20 ns (run ``clock-ratio-bound``).

==============================================  ==========================  ==========================
run                                             Verilator                   simulator
==============================================  ==========================  ==========================
``resets`` on release 1.2                       48 of 11,266 checks fail    48 of 11,410 checks fail
``window`` on release 1.2                       1 of 25,813 checks fails    1 of 25,812 checks fails
``resets,period_ns=13.33`` on release 1.2       48 of 10,463 checks fail    48 of 10,611 checks fail
``resets,period_ns=19.99,ring_period_ns=30``    48 of 10,463 checks fail    48 of 10,611 checks fail
on release 1.2
``resets,scan_mode=1`` on release 1.2           48 of 11,479 checks fail    48 of 11,636 checks fail
``resets`` before the change, release 1.3       10,083 checks pass, 225 us  10,221 checks pass
``resets``                                      11,258 checks pass, 252 us  11,407 checks pass
``window``                                      25,819 checks pass          25,818 checks pass
``resets,period_ns=13.33``                      10,460 checks pass, 260 us  10,608 checks pass
``resets,period_ns=19.99,ring_period_ns=30``    10,460 checks pass, 391 us  10,608 checks pass
``resets,scan_mode=1``                          11,476 checks pass, 257 us  11,632 checks pass
twelve runs of the description                  all pass                    all pass
==============================================  ==========================  ==========================

The sign-off command's bench check
(``signoff run signoff/tical.toml --only bench -j 8``) passed 16 of 16 items
in 16 s of wall time, with Verilator's build, and reported 1.58 s of
simulation (``rtl_simulation_s``) against the 40 s of the design description.
A repeat on a busier machine took 22 s and 2.64 s.
Run on its own, with ``+period_ns=7.142`` added as the sign-off adds it, the
twelve runs took the following times in five rounds on a shared machine:

================================  ==================  ==================
bench                             twelve runs         ``resets`` alone
================================  ==================  ==================
before, at ``d852cf7``            1.36 to 1.65 s      0.068 to 0.110 s
after                             1.51 to 1.77 s      0.078 to 0.150 s
================================  ==================  ==================

In run ``resets-1.3-function``, ``signoff run signoff/tical.toml --only
bench,coverage,mutants -j 8`` passed with the figures of run
``window-fold-function``: lines 100% (1,175 of 1,175), branches 100% (572 of
572, 99.8% by the twelve runs alone), mutants 96.7% (29 of 30) and 95% (19 of
20). The survivors are again mutants 17 and 108, and no drawn mutant lies in
the changed reset of ``u_main_reset_sync``.


Hand mutants
------------

Run ``resets-1.3-mutants`` changed the ring node by hand and ran all
seventeen runs in Verilator on each copy. The first two show the sweep's
DROPPED and read-back checks failing, which release 1.2 does not.

=====================================================  ==============================================
change in ``tical_ring_node``                          result
=====================================================  ==============================================
DROPPED never set on a withdrawal                      ``resets`` fails 31 checks, 9 of them in the
                                                       sweep, among them each of the six writes
                                                       accepted before the fall ("next frame has
                                                       status 00000001, expected DROPPED")
request not withdrawn when the copy falls              ``resets`` fails 25 checks, 7 of them in the
                                                       sweep, where each of the six writes accepted
                                                       before the fall lands after the release and is
                                                       read back ("returned 06, expected 04")
copy cleared by ``rst_n | main_rst_n``                 the same 48 failures as release 1.2, in each
                                                       resets run, and 1 in ``window``
copy cleared by ``main_rst_n`` alone                   every run passes
=====================================================  ==============================================

The last copy differs only after ``ring_rst_n`` alone, when the copy stays
high. The node parses no frame until the third edge after the release, and by
the fourth byte of the first frame the copy of release 1.3 has risen again,
so the two cannot be told apart at the ports.


Not checked
-----------

The bench keeps every fall 0.3 ns from both clocks, and RTL has no setup
window, so the case of a fall inside the setup window of the sampling edge is
only covered by its simulated order (a fall 0.7 ns after the edge gives
ACCEPTED, then DROPPED). The read-back cannot tell a write that executed before
the reset from one that never executed, since ``rst_n`` clears both; it
catches only a write that lands after the release. The sweep runs at the
``resets`` run's own ``ring_clk`` phase. Synthesis, equivalence, gate-level
simulation and the layouts were not run on the new RTL.
