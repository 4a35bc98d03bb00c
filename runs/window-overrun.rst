Window words past the 256th
===========================

The interface description of release 1.0 (section Window loading) stated that
a WINDOW_DATA_HIGH write after the 256th word is stored over the word at the
pointer and added to the window sum again, while WINDOW_VALID stays set. The
spectra then use the replaced word, every offset is divided by a wrong sum,
and nothing at the ports shows it. This is finding V11-1 of the design review.
The register file of release 1.1 refuses such a write. Nothing is stored, the
pointer, the load count and the window sum keep their values, WINDOW_VALID
stays set and WINDOW_ERROR is set. The records below were made on the working
tree at ``b36a62d`` with that register file, before it was committed.

The reference model's window loader refuses the word in the same way, and the
testbench run ``overrun`` checks the rule against it. The run loads a Hann
window from pointer 0x80 and writes one more word, equal to the word at the
pointer, so that only the window sum could show it. A run of three blocks
follows, then a burst of five words with the engine stopped, which would
replace words of the window SRAM, and a second run. After a WINDOW_ADDRESS
write, a word is written with RUN set and no window, and a Blackman-Harris
window is loaded for a third run. The bench checks the pointer, STATUS and
every coefficient word against the model. The case generator also checks that
stored extra words would change all eight words of both sets of the Hann
window.


Release 1.0
-----------

On a copy of ``b36a62d`` with the new bench, model and cases, run
``window-overrun-1.0`` fails 30 of 8,992 checks, with the same lines in
Verilator and in the simulator. The single word moves the pointer and leaves
WINDOW_ERROR clear, and the first set differs in the offsets alone, by 0.4%.
After the burst, every field of the second set differs::

    [84351.2 ns] FAIL frame  read 02 at edge 4217: read of 08 accepted at edge 4209 returned 81, expected 80 under mask ff
    [84511.2 ns] FAIL frame  read 08 at edge 4225: read of 02 accepted at edge 4217 returned 02, expected 22 under mask 3f
    [147600.6 ns] FAIL coefficient word 0ff68a0149800032, expected 0ff6800149800032 from the model (offset -2422/-2432 gain 5272/5272 skew 50/50)
    [149851.2 ns] FAIL frame  read 02 at edge 7492: read of 08 accepted at edge 7484 returned 86, expected 80 under mask ff
    [211657.2 ns] FAIL coefficient word 0ff5a40100b0033c, expected 0ff570ff92b0017e from the model (offset -2652/-2704 gain 4107/-1749 skew 828/382)
    [370611.2 ns] 8992 checks, 30 failures

The 30 failures are the pointer and STATUS after the single word and after
the burst (8), STATUS in six blocks with WINDOW_ERROR clear (6) and all 16
words of the first two sets. The run after the reload passes.


Release 1.1
-----------

On the working tree, run ``window-overrun`` passes in both simulators, also at
the two ends of the clock ratio. The twelve runs of the design description
pass with the same check counts as with the bench before this change.

=================================  ===========================  ===========================
run                                Verilator                    simulator
=================================  ===========================  ===========================
``overrun`` on release 1.0         30 of 8,992 checks fail      30 of 8,992 checks fail
``overrun``                        8,992 checks pass, 371 us    8,992 checks pass
                                   simulated in 0.21 s
``overrun``, ``clk`` 13.33 ns      8,988 checks pass            8,988 checks pass
``overrun``, ``clk`` 20 ns with    8,987 checks pass            8,987 checks pass
a 30 ns ``ring_clk``
twelve runs of the description     all pass                     all pass
=================================  ===========================  ===========================

The bench's own register model had to learn the rule. It now refuses a
WINDOW_DATA_HIGH write while its copy of WINDOW_VALID is set. The random
traffic of the ``ring`` and ``resets`` runs stops at 200 words, so it never
reaches WINDOW_VALID and its frames are unchanged.

In run ``window-overrun-function``, ``signoff run signoff/tical.toml --only
bench,coverage,mutants -j 4`` passed on a copy of the working tree whose
design description lists ``overrun`` as a thirteenth run. The same command
on the working tree, without ``overrun``, gave the same figures.

================  =============================================  ========
figure            result                                         bar
================  =============================================  ========
lines             100% (1,175 of 1,175)                          90%
branches          100% (572 of 572), 2 points excluded           90%
mutants, all      96.7% (29 of 30 caught, 2 proved equivalent,   85%
                  1 set aside)
mutants, control  95% (19 of 20 caught, 2 proved equivalent)     70%
================  =============================================  ========

The two survivors are the known ones in the divider and the ring node. None of
the drawn mutants lies in ``window_store``, ``window_refused`` or
``window_error``, so run ``window-overrun-mutants`` changed that logic by hand
in ten ways and ran all thirteen runs in the simulator on each. The first
version of ``overrun`` missed one of them, a refusal of WINDOW_DATA_HIGH that
no longer looked at the engine, because every earlier refused word came while
WINDOW_VALID was set. The word written with RUN set and no window was added
for it.

====================================================  =============================================
change in ``tical_regs``                              caught by
====================================================  =============================================
store without ``!window_valid``                       ``overrun``
store with ``window_valid`` for ``!window_valid``     every run but ``resets``
store without ``window_idle``                         ``ring``, ``resets``, ``overrun``
refusal of WINDOW_DATA_HIGH without ``window_valid``  ``overrun``
refusal with ``!window_valid`` for ``window_valid``   every run but ``resets``
refusal of WINDOW_DATA_HIGH without ``!window_idle``  ``overrun``
no refusal of WINDOW_DATA_HIGH                        ``overrun``
no refusal of WINDOW_ADDRESS                          ``ring``, ``window``
WINDOW_ERROR not cleared by a reload                  ``ring``, ``window``, ``overrun``
WINDOW_ERROR never set                                ``ring``, ``resets``, ``window``, ``overrun``
====================================================  =============================================


Not run
-------

Sign-off takes at most twelve runs in the design description, and a
thirteenth fails its design check (``fail bench/runs: 13 runs (at most
12)``). ``overrun`` therefore needs an extra bench in the sign-off
configuration, and the simulator script and the tone-count check run only the
runs of the description. Until they take ``overrun``, ``make tones-check``
fails before it runs anything (``simulate: missing run overrun (not in the
design description)``). The tone counts 8, 16 and 24 were checked on the copy
that lists the run, where all 39 runs pass.

Synthesis, equivalence, gate-level simulation and both layouts were not run
on the new register file.


Folded into the window run
--------------------------

At a release, the sign-off simulates only the runs of the design description,
on the RTL and on the gate-level netlists. As an extra bench, ``overrun`` was
therefore never run there. Its sequence now ends the ``window`` run. After the
window run's last set and its final register checks, ``rst_n`` is pulsed, and
the sequence follows with the same windows, snapshots, words and model results
as before. Because of that reset, the second part starts from the same state
as the separate run did, so the checks of both runs and their expected values
stand unchanged. The generator writes both parts into the window run's case
folder (``extra_words.hex`` holds the words past the 256th). The extra bench
and the ``overrun`` case folder were removed. The window run now covers
1,006 us of simulated time. Its watchdog was raised from 2 to 3 ms, because
at a 20 ns ``clk`` the run takes 2.2 ms.

The window run makes 25,812 checks in Verilator, two more than the two runs
made together. The checks were counted by message on a copy of both benches.
The counts agree but for the block numbers of the second part and two more
checks that ``coef_valid`` is low while ``rst_n`` is low, because the second
reset lasts longer than the part of the reset at time zero in which those
checks are armed.

In run ``window-fold-1.0``, the bench was built in Verilator against the RTL of
release 1.0 (``c069b8e``). The window run fails 30 of 25,812 checks, and in
the simulator 30 of 25,811. These are the same 30 failures that ``overrun``
gave, and all of them come after the second reset::

    [719947.1 ns] FAIL frame  read 02 at edge 35997: read of 08 accepted at edge 35989 returned 81, expected 80 under mask ff
    [720107.1 ns] FAIL frame  read 08 at edge 36005: read of 02 accepted at edge 35997 returned 02, expected 22 under mask 3f
    [783195.8 ns] FAIL coefficient word 0ff68a0149800032, expected 0ff6800149800032 from the model (offset -2422/-2432 gain 5272/5272 skew 50/50)
    [847252.4 ns] FAIL coefficient word 0ff5a40100b0033c, expected 0ff570ff92b0017e from the model (offset -2652/-2704 gain 4107/-1749 skew 828/382)
    [1006207.1 ns] 25812 checks, 30 failures

Run ``window-fold`` repeated the runs on the current RTL. ``make sim`` now runs
the twelve runs of the description and no extra one, and all of them pass. The
tone-count check passes 36 runs at 8, 16 and 24 tones, and the committed cases
equal what the generator writes.

=======================================  ============================  ============================
run                                      Verilator                     simulator
=======================================  ============================  ============================
``window`` on release 1.0                30 of 25,812 checks fail      30 of 25,811 checks fail
``window``                               25,812 checks pass            25,811 checks pass
``window``, ``clk`` 13.33 ns             26,309 checks pass            26,321 checks pass
``window``, ``clk`` 20 ns with a         26,308 checks pass            26,320 checks pass
30 ns ``ring_clk``
twelve runs of the description           all pass                      all pass
=======================================  ============================  ============================

The design description allows the twelve runs 40 s of wall time together. In
Verilator, with ``+period_ns=7.142`` added last as the sign-off does, they took
the following times in five rounds on a shared machine:

==================================  ==================  ==================
bench                               twelve runs         ``window`` alone
==================================  ==================  ==================
before, with ``overrun`` separate   1.25 to 1.64 s      0.18 to 0.19 s
after, folded                       1.39 to 1.52 s      0.30 to 0.32 s
==================================  ==================  ==================

On its own, ``overrun`` had taken 0.14 s.

Run ``window-fold-mutants`` repeated the ten changes of the table above. Each
was run through the twelve runs of the description in the simulator, and the
window run caught every one of them:

====================================================  =====================================  ===============
change in ``tical_regs``                              caught by                              window failures
====================================================  =====================================  ===============
store without ``!window_valid``                       ``window``                             20
store with ``window_valid`` for ``!window_valid``     every run but ``resets``               129
store without ``window_idle``                         ``ring``, ``resets``, ``window``       1
refusal of WINDOW_DATA_HIGH without ``window_valid``  ``window``                             10
refusal with ``!window_valid`` for ``window_valid``   every run but ``resets``               28
refusal of WINDOW_DATA_HIGH without ``!window_idle``  ``window``                             2
no refusal of WINDOW_DATA_HIGH                        ``window``                             12
no refusal of WINDOW_ADDRESS                          ``ring``, ``window``                   5
WINDOW_ERROR not cleared by a reload                  ``ring``, ``window``                   17
WINDOW_ERROR never set                                ``ring``, ``resets``, ``window``       21
====================================================  =====================================  ===============

In run ``window-fold-function``, ``signoff run signoff/tical.toml --only
bench,coverage,mutants -j 4`` passed on the working tree. Its figures equal
those of ``window-overrun-function``, and the twelve runs took 1.5 s of
simulation (``rtl_simulation_s``):

================  =============================================  ========
figure            result                                         bar
================  =============================================  ========
lines             100% (1,175 of 1,175), also by the twelve      90%
                  runs alone
branches          100% (572 of 572), 2 points excluded, 99.8%    90%
                  by the twelve runs alone
mutants, all      96.7% (29 of 30 caught, 2 proved equivalent,   85%
                  1 set aside), also by the twelve runs alone
mutants, control  95% (19 of 20 caught, 2 proved equivalent),    70%
                  also by the twelve runs alone
================  =============================================  ========

The survivors are again the divider's ``negative_held`` (mutant 17) and the
ring node's ``address`` (mutant 108). As before, none of the drawn mutants lies
in ``window_store``, ``window_refused`` or ``window_error``.

Synthesis, gate-level simulation and the full sign-off were not run for this
change, which touches only the testbench, the case generator and its cases.
