Hand-off views of both outlines
===============================

``make handoff`` writes the views of each outline from the layout and the
sign-off run of that outline, and checks each folder. It first ran on the
layouts of run signoff-both (commit ``4d83589``) and again on those of run
signoff-release (commit ``c069b8e``), with the same result.

::

    check_handoff: 33 passed, 0 failed      (tical)
    check_handoff: 35 passed, 0 failed      (tical_narrow, with the comparison against the wide LEF)

The router's abstract closes every layer over the whole die. The hand-off
step opens the keep-out on Metal1 to Metal4 and keeps Metal5 and TopMetal1
closed. Before that step existed, the same check failed on the abstract as
the router writes it, on an older build of the wide outline:

::

    check_handoff lef keep-out open: FAIL Metal1 obstruction 102876.480 um2 within (0 0) (362.88 283.5); Metal2 ...
    check_handoff lef keep-out open: PASS no obstruction or pin below Metal5 inside (362.88 283.5) um on Metal1, Metal2, Metal3, Metal4

The check also failed once on each of these altered views: a supply pin of
``tical.pg.v`` tied to the wrong rail, a changed signal net, Metal2 opened
outside the keep-out, TopMetal1 partly open, a stale proof hash, a Liberty
area that is not the die's, and a narrow LEF with ``clk`` moved by 0.48 um.

The supply netlist ``tical.pg.v`` could not be proved directly, because the
equivalence checker rejects supply pins on the cells. The check compares it
with the proved ``tical.v`` instance by instance instead (48,781 instances and
97,570 supply pins on the older build). Cells next to the keep-out reach into
it with implant and well shapes by up to 0.24 um. The check prints this as a
note, and the integration notes state it.
