Sign-off of release 1.0
=======================

This run is ``make signoff`` in a clean clone of commit ``c069b8e``, the
commit whose figures release 1.0 gives. It rebuilt both outlines from the
RTL, signed both off with the record check against ``runs/signoff.csv``,
and ran the own checks of both layouts, the pin comparison, the tone-count
check and the simulator runs. Everything passed, in 53 minutes on 8 threads.

::

    SIGNOFF PASS tical: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tical_narrow: 31 passed; not applicable: rebuilt, levels, faults
    own checks of tical: 5 passed, 0 failed
    own checks of tical_narrow: 5 passed, 0 failed
    compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights
    tones_check: 36 passed, 0 failed
    simulate: 12 passed, 0 failed

Both final DEFs are byte-identical to those of run signoff-both (MD5
``73408db4`` wide, ``0bfd3c03`` narrow), so that run's figures, worst paths
and congestion hold for this one, and the record check found every main
figure within its tolerance. The testbench had grown since signoff-both by
the unit testbench, the clock-ratio runs and the scan-mode run, so coverage
now reads 100% of lines and of branches, with the two points of the
accumulator's saturation excluded, and 99.8% of branches by the design's own
bench alone. Mutants stay at 97% and 95%.

``make handoff`` then wrote and checked the views of both outlines in
2 minutes (33 and 35 items passed).
