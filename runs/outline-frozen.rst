Frozen outline
==============

From this run on, the outline step takes the die (1,820.64 x 1,137.78 um),
the core margins and the keep-out (364.32 x 287.28 um) from the flow settings
instead of solving for them, and checks the synthesized area against them.
The wide flow was run in a clone of commit ``8e12c41`` with the settings of
``2560fd4`` copied in, from the floorplan to the ECO stage.

::

    Outline: 6046 flip-flops, cell area 724307 um2 with scan, macro area 397909 um2
    Outline: die 0 0 1820.640 1137.780, core 20.160 22.680 1800.480 1115.100
    Outline: aspect 1.600, free area 1455883 um2, utilization 49.8%, keep-out 364.32 x 287.28 um

The final DEF of the ECO stage is byte-identical to that of run
``signoff-final`` (MD5 ``73408db4a34a1c6ae5a0a61bb24172e4``), so the outline,
keep-out and pin coordinates are those that chip integration plans on.

A run with ``FLOORPLAN_UTILIZATION=47`` stopped in the floorplan step, as it
must:

::

    [ERROR FLW-0906] Utilization 49.8% is more than 1 points from the frozen outline's 47%.
