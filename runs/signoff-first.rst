First full sign-off
===================

The first full sign-off judged the layout of run route-first (flow of commit
``60508e9``, netlist of the RTL at commit ``739907e``). It took 22 minutes
with 8 jobs, the last 13 in the DRC decks alone. Timing, the electrical limits but
one, placement, routing, the power grid, IR drop, DRC and LVS passed:

::

    PASS  slack        36 of 36 items passed, 109 s
    PASS  clocks       16 of 16 items passed, 192 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  ir           2 of 2 items passed, 380 s
    PASS  lvs          13 of 13 items passed, 472 s
    PASS  drc          3 of 3 items passed, 1333 s
    SIGNOFF FAIL tical (not signed off): 26 passed; failed: rtl, crossings, electrical, record

=================  ======================================================
figure             value
=================  ======================================================
setup slack        +1.085 ns
hold slack         +0.053 ns
power              37.3 mW at the typical corner with the workload
IR drop            0.08% on VDD
cell area          775,180 um2
wire length        2.32 m
=================  ======================================================

Four checks failed.

``crossings``
    No crossing was listed yet. The six crossings that the check drafted
    (the request and acknowledge synchronizers, the held ring fields, the
    read data and three reset paths) are now listed with their schemes and
    reasons in the sign-off configuration.

``electrical``
    ``ring_in_valid`` drove logic without a buffer::

        fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid

    The flow now restores such buffers after the clock tree (see
    route-base.rst).

``rtl``
    2,585 registers' next states differed from the RTL::

        fail registers: 2585 of 6015 registers' next states differ from the RTL: u_peak.bin_abs_im[0], ...

    The RTL had changed after synthesis (the peak search, readout and solver
    were being corrected), so the layout was older than its RTL. The equiv
    check, which compares the layout with its own synthesized netlist,
    passed. The layout is now rebuilt from the RTL it is judged against.

``record``
    The project had no row in ``runs/signoff.csv`` yet. The next full run
    writes it.
