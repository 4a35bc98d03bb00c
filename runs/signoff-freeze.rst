Sign-off of the frozen RTL
==========================

This run rebuilt the block with ``make signoff-full`` in a clean clone of
commit ``0b865e5``, whose RTL is the frozen RTL of commit ``2fe4609``: the
window-reload fix of design review R3-1 on top of the RTL of run
signoff-base. Synthesis, the flow to the ECO stage and the sign-off took 26
minutes on 8 threads, 20 of them in the DRC decks.

::

    PASS  rtl          7 of 7 items passed, 701 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 738, recorded as 554 (within 0.02)
    SIGNOFF FAIL tical (not signed off): 29 passed; failed: record

Every check of the design passed. The record check compares the run's
figures with ``runs/signoff.csv``, which run signoff-base wrote. The
window-reload pulse of R3-1 is a new path from the ring's held fields into
the readout, and the crossing bound of one ``clk`` period now covers 184 more
endpoints. The figure moved for a known reason, so the next full run is made
with ``--record`` and the file is committed with it.

==========================  =============  ==============
figure                      signoff-base   signoff-freeze
==========================  =============  ==============
setup slack, slow, ns       +0.615         +0.529
hold slack, fast, ns        +0.069         +0.055
clock latency, skew, ns     1.76, 0.18     1.60, 0.15
synthesized cells           42,286         42,361
placed cells                48,773         48,423
cell area, um2              779,192        777,376
IR drop                     0.09%          0.08%
power, mW                   38.1           37.9
excepted endpoints          554            738
==========================  =============  ==============
