Power-grid derivation
=====================

The TopMetal1 straps (2.2 um at 75.6 um, offset 13.6 um) had been taken over
from the platform's grid without a derivation. This run derived their width
and pitch for the block on the layout of run signoff-final (commit
``d94fc8d``). The derivation itself is in the floorplan document, section
Power grid.

The static drop was solved with ``analyze_power_grid`` in the router, on the
routed database and with the per-instance powers that the sign-off wrote at
the typical corner (37.623 mW over 49,670 instances). The layer resistances
were set to the technology LEF's values first, because the flow's database
holds the per-length values of ``setRC.tcl`` (Metal1 reads 1.367 ohm/sq, Via1
2.0 ohm). The chip's TopMetal2 grid was modelled as point sources on the
TopMetal1 straps and ring sides, at the crossings of horizontal lines of each
net every 3.78 to 567 um, VDD and VSS lines half a pitch apart. TopVia2 is
not in the model, so its drop was added from the current that each feed
collects (the TopVia1 currents of a strap assigned to the nearest feed).

Grid variants were built on the design's database after global routing, which
holds all 49,670 instances and no wires. The script removed the supply wiring,
sourced a copy of ``flow/pdn.tcl`` with only the strap width and pitch changed,
ran the grid generator and solved both nets with the same powers. The
present grid rebuilt this way reproduced the routed grid exactly (5,125 rail
stacks, the same drops).

::

    Case w2.2 p75.6 feeds 75.6 VSS
    Worstcase IR drop: 1.42e-03 V
    Case w2.2 p151.2 feeds 75.6 VSS
    Worstcase IR drop: 3.44e-03 V

=============================  ==========  ==========  ===========
grid, typical corner           VDD, mV     VSS, mV     largest
                                                       stack, uA
=============================  ==========  ==========  ===========
sign-off, whole straps         1.04        1.06        51
2.2 um at 37.8 um              0.76        0.63        35
2.2 um at 75.6 um              1.34        1.42        57
2.2 um at 151.2 um             2.50        3.44        95
2.2 um at 226.8 um             3.17        5.89        123
2.2 um at 302.4 um             5.42        8.61        139
2.1 um at 75.6 um              1.34        1.42        57
4.4 um at 75.6 um              0.87        0.98        62
=============================  ==========  ==========  ===========

The rows from 37.8 um down have the chip's lines every 75.6 um. The solver
splits the wider arrays at 4.4 um into two pieces, whose currents are added
here. On the present grid the feed pitch moved the drop little. The worst net
read 1.40 mV with feeds every 3.78 um, 1.42 mV at 75.6 um, 2.25 mV at
302.4 um and 2.99 mV at 567 um. With the resistances of the extraction rules
and the via values of ``setRC.tcl`` instead, the present grid dropped 0.48 mV
(VDD) and 0.58 mV (VSS).

At 1.9 and 2.0 um the variant failed. The grid generator made none of the
Metal5 to TopMetal1 vias over the SRAMs, and the solver stopped:

::

    [WARNING PDN-0110] No via inserted between Metal5 and TopMetal1 at (675.4100, 678.5400) - (677.3100, 680.5400) on VDD
    [ERROR PSM-0069] Check connectivity failed on VDD.

There were 657 such warnings, one for every TopVia1 array on the SRAMs'
Metal5 straps. At 2.1 um, where two TopVia1 cuts fit across the strap, all
were made.

The slow and fast currents were estimated by a Python calculation from the
same per-instance powers and the kit's Liberty files (internal power by each
cell's mean internal energy, switching power by the square of the supply,
leakage by each cell's leakage): 29.96 mW and 27.7 mA at the slow corner,
51.00 mW and 38.6 mA at the fast one, against 37.62 mW and 31.3 mA at the
typical one. The blocked tracks were counted from the via arrays of the
routed DEF and the track grid of ``flow/tracks.tcl``, and the Metal2 use of
those tracks was read from the routed wires.

Not checked: the narrow outline was not solved (its figures are the wide ones
scaled by the ratio of the free areas), the slow and fast currents are
estimates and not power runs, the dynamic drop was not analysed, the chip's
own TopMetal2 drop was not modelled, and the TopMetal1 density against rule
TM1.c was not checked. The runs took about a second each on 4 threads.

The scripts of these runs (the solver runs with point feeds, the grid
variants and the current and track counts) were not committed, so the run
cannot be repeated from the repository. The narrow outline was not solved:
its figures are the wide ones scaled by the ratio of the free areas (1.108).
The slow and fast currents are estimates scaled from the typical power with
the kit's Liberty files, not power runs, and dynamic drop was not analysed.
