Sign-off of the rebuilt layout
==============================

The second full sign-off judged the layout of run eco-base: the RTL of commit
``497bc1c``, synthesized and taken through the flow of commit ``f087595`` to
the ECO stage, which found nothing to repair. It ran with ``--record`` and
wrote the design's figures to ``runs/signoff.csv``. It took 23 minutes with
8 jobs.

::

    PASS  crossings    8 of 8 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  rtl          7 of 7 items passed, 775 s
    PASS  drc          3 of 3 items passed, 1393 s
    SIGNOFF PASS tical: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =============================================
figure                          value
==============================  =============================================
setup slack                     +0.615 ns (func, slow)
hold slack                      +0.069 ns (func and shift, fast)
clock latency, skew             1.76 ns, 0.18 ns
port register skew              0.05 ns
clock pin slew, typical         60 ps
power                           38.1 mW at the typical corner, workload
IR drop                         0.09% (1.04 mV on VSS, 0.88 mV on VDD)
cells, cell area                48,773, 779,192 um2
wire length, vias               2.29 m, 356,601
router and DRC markers          0, 0
block cycles                    2,376
==============================  =============================================

Both checks that failed in the first sign-off on the layout itself now pass:
``ring_in_valid`` has its input buffer again, and the crossings are listed.
The rtl check passes because the layout was built from the RTL it was judged
against.

``make signoff-full`` was then run in a fresh clone of commit ``9022f5c``. It
synthesized the RTL, took it to the GDS and the ECO stage and ran the full
sign-off in 21 minutes, with the same figures and ``SIGNOFF PASS tical: 30
passed``, the record check among them.

The DRC decks did not check metal density, since the configuration does not
ask for it, and no fill beyond the filler cells is drawn. The narrow outline
was not routed or signed off in this run.
