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
