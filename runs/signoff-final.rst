Sign-off of the final RTL
=========================

This run rebuilt the block in a clean clone of commit ``d94fc8d``: the RTL
of the freeze with the two review fixes R3-2 (local-peak candidates) and
R3-3 (the offset guard register) that followed it. The flow went from
synthesis to the ECO stage, and the full sign-off ran with ``--record``, so
``runs/signoff.csv`` now holds its figures. The flow took 5 minutes on 8
threads and the sign-off 21, of which 19 in the DRC decks.

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 436 s
    PASS  lvs          13 of 13 items passed, 450 s
    PASS  rtl          7 of 7 items passed, 686 s
    PASS  drc          3 of 3 items passed, 1160 s
    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (``make own-checks``) and the hand-off views
(``make handoff``, 22 items) passed on the same layout.

==========================  ==============  ==============
figure                      signoff-freeze  signoff-final
==========================  ==============  ==============
setup slack, slow, ns       +0.529          +0.899
hold slack, fast, ns        +0.055          +0.043
clock latency, skew, ns     1.60, 0.15      1.65, 0.15
SRAM clock lead, slow, ns   not read        0.66 to 0.73
synthesized cells           42,361          42,791
placed cells                48,423          49,662
cell area, um2              777,376         784,908
die, um                     1,814.40 x      1,820.64 x
                            1,134.00        1,137.78
IR drop                     0.08%           0.09% (1.06 mV)
power, mW                   37.9            37.6
coverage, lines, branches                   99.8%, 99.5%
mutants, all, control                       93%, 95%
==========================  ==============  ==============

The setup slack moved by 0.37 ns between two builds of nearly the same
netlist, because placement and repair start from a different outline and
the worst path changes with them. The metal density rules were not checked,
since the configuration does not ask for them, and no metal fill is drawn.

The worst paths of each clock group and the congestion of this layout are
given in run signoff-both, whose wide final DEF is byte-identical to this
run's.
