Clock period of the grade's constraints (runs sdc-period-split and sdc-period)
==============================================================================

The 160 MHz grade loads the constraints of release 1.3 with ``CLK_PERIOD_NS``
set to 6.25 ns. In release 1.3 the period stood in three places:
``create_clock`` in ``tical_func.sdc``, ``set clk_period 7.142`` in
``tical_common.sdc`` for the crossing bounds and the reset bound, and 3.571 ns
for the scan input delays. A grade that changed only ``create_clock`` would
have kept the crossings at 7.142 ns (design review, SG-1). Commit ``964c8d8``
puts all of them on one variable. The own check ``check-period`` shows that
every bound of the grade follows the grade's period as the tools load it.


The check
---------

You run it with ``make -f scripts/checks.mk check-period GRADE=160``. It loads
each view of the constraints in a session of its own, on the grade's
synthesized netlist (``build/grade_160/synth/tical.v``) linked with the LEFs
and the slow Liberty of the cells and the four SRAMs. The constraints are read
from the folder that holds ``PERIOD_SDC_DIR``, since the SDC files source
``constraints/tical_period.sdc`` and their other neighbours by that path. The
script ``scripts/check_period.tcl`` writes the loaded constraints back with
``write_sdc`` and runs every command of that file in a safe Tcl interpreter
that records ``create_clock``, ``set_max_delay``, ``set_input_delay`` and
``set_output_delay``.

============  =====  ==========================================  ====================
view          mode   loaded by                                   ``SCAN_ENABLE_FREE``
============  =====  ==========================================  ====================
func_flow     func   the flow's executable (``OPENROAD_EXE``)    1
func_signoff  func   OpenROAD, as the sign-off loads it          not set
shift         shift  OpenROAD, as the sign-off loads it          not set
============  =====  ==========================================  ====================

A view fails when:

- ``clk`` has a period of 7.142 or 3.571 ns, or, in func, a period other than
  ``CLK_PERIOD_NS``. In shift the tester's 40 ns clock takes its place.
- any ``set_max_delay``, input delay or output delay is 7.142 or 3.571 ns.
- the longest ``set_max_delay`` is not ``CLK_PERIOD_NS``, or there is none.
- an input is missing, the SDC does not load, the tool warns while the SDC
  loads, or the written file holds a command or option that the script does
  not know.

Values match within 0.5 ps. The 140 MHz period (``PERIOD_FORMER_NS``) stands
in ``scripts/checks.mk``, and the grade's comes from ``flow/grade_160.mk``.
The script exits with 1 on a fault and with 2 when it cannot run. The make
target prints one line per view and a final PASS or FAIL line, and keeps the
log and the written SDC of each view in ``build/grade_160/checks/period``.


The split setting (run sdc-period-split)
----------------------------------------

The constraints of release 1.3 were copied from commit ``ebb0e23``, and only
``create_clock`` of func was changed to take the grade's period, while
``tical_common.sdc`` kept its own ``set clk_period 7.142``::

    split=build/grade_160/checks/split/constraints
    mkdir -p $split
    for name in tical_func tical_common tical_shift; do
        git show ebb0e23:constraints/$name.sdc > $split/$name.sdc
    done
    sed -i 's/-period 7.142 /-period $::env(CLK_PERIOD_NS) /' $split/tical_func.sdc
    make -f scripts/checks.mk check-period GRADE=160 PERIOD_SDC_DIR=$PWD/$split \
        PERIOD_BUILD=$PWD/build/grade_160/checks/split/period

The check fails in all three views::

    check_period: func_flow fault: set_max_delay 7.142 ns -from clk -to ring_clk
    check_period: func_flow fault: set_max_delay 7.142 ns -from ring_clk -to clk
    check_period: func_flow fault: set_max_delay 7.142 ns -from ring_rst_n rst_n
    check_period: func_flow fault: longest set_max_delay 7.142 ns, not the grade's 6.25 ns
    check_period: func_flow fault: 9 input delays at 3.571 ns (scan_en, scan_in[0], scan_in[1], scan_in[2], ...)
    check_period: func_flow FAIL clk 6.25 ns, set_max_delay 7.142, 7.142, 7.142 ns, input delays 0, 2.9, 3.2, 3.571, 10 ns, output delays 0, 2.9, 10 ns, 5 faults
    check_period: func_signoff fault: 8 input delays at 3.571 ns (scan_in[0], scan_in[1], scan_in[2], scan_in[3], ...)
    check_period: func_signoff FAIL clk 6.25 ns, set_max_delay 7.142, 7.142, 7.142 ns, input delays 0, 2.9, 3.2, 3.571, 10 ns, output delays 0, 2.9, 10 ns, 5 faults
    check_period: shift fault: set_max_delay 7.142 ns -from clk -to ring_clk
    check_period: shift fault: set_max_delay 7.142 ns -from ring_clk -to clk
    check_period: shift fault: longest set_max_delay 7.142 ns, not the grade's 6.25 ns
    check_period: shift FAIL clk 40 ns, set_max_delay 7.142, 7.142 ns, input delays 0, 10 ns, output delays 0, 10 ns, 3 faults
    check_period: FAIL 3 of 3 views of .../build/grade_160/checks/split/constraints

The ``clk`` period itself is right in this copy, so only the bounds and the
scan input delays show the fault. In func without ``SCAN_ENABLE_FREE``,
``scan_en`` is held by case analysis and has no input delay, hence 8 delays
at 3.571 ns against 9.


The current constraints (run sdc-period)
----------------------------------------

``make -f scripts/checks.mk check-period GRADE=160`` passes::

    check_period: func_flow PASS clk 6.25 ns, set_max_delay 6.25, 6.25, 6.25 ns, input delays 0, 2.9, 3.125, 3.2, 10 ns, output delays 0, 2.9, 10 ns, none at 7.142 or 3.571 ns
    check_period: func_signoff PASS clk 6.25 ns, set_max_delay 6.25, 6.25, 6.25 ns, input delays 0, 2.9, 3.125, 3.2, 10 ns, output delays 0, 2.9, 10 ns, none at 7.142 or 3.571 ns
    check_period: shift PASS clk 40 ns, set_max_delay 6.25, 6.25 ns, input delays 0, 10 ns, output delays 0, 10 ns, none at 7.142 or 3.571 ns
    check_period: PASS 3 views of /work/main/constraints

The views read back 2 clocks each, 3 max delays in func and 2 in shift, and
387, 386 and 394 port delays.


Other bad inputs
----------------

Each was run once with ``PERIOD_BUILD`` in a temporary folder, on copies of
the current constraints. Every run ends with ``check_period: FAIL`` and make
exits with 2.

===============================================  =======================================================================
input                                            line
===============================================  =======================================================================
``PERIOD_NETLIST`` naming no file                ``func_flow FAIL missing input /tmp/none.v`` (all three views)
``PERIOD_SDC_DIR`` of another name               ``FAIL the constraint folder must be named constraints, not named``
``PERIOD_SDC_DIR`` that does not exist           ``func_flow FAIL missing input .../constraints/tical_func.sdc``
shift SDC ending inside a command                ``shift FAIL cannot load .../tical_shift.sdc: STA-0341``
shift SDC with a ``group_path`` line             ``shift FAIL cannot parse the statement that ends on line 537 of
                                                 .../shift.sdc: invalid command name "group_path"``
shift SDC with a bound from a port that does     ``[WARNING STA-0366] port 'no_such_port' not found.`` and
not exist                                        ``shift FAIL the tool warned while loading``
``GRADE`` not set                                ``check_period: FAIL set GRADE=160``
===============================================  =======================================================================


Run times
---------

Both runs were made at commit ``071c203`` on one thread per session.

=================  ======  ======  =========
run                views   result  wall time
=================  ======  ======  =========
sdc-period-split   3       fail    4.3 s
sdc-period         3       pass    3.9 s
=================  ======  ======  =========

The netlist had MD5 ``fdb837e141de67189c747f67cd550725``. Each session took
at most 201 MB.


Limits
------

- Only 7.142 and 3.571 ns are searched for. A bound left at another stale
  value is found only when it is the longest ``set_max_delay``.
- ``set_min_delay``, ``set_multicycle_path``, clock latency and uncertainty
  are read but not judged, and ``ring_clk`` is not held to any period.
- The constraints are loaded before the clock tree, as the flow loads them
  until the tree is built, so ``at_mean_arrival`` gives the plain clock and no
  reference pin. The SDC files that the flow writes with the layouts
  (``6_final.sdc``) are not checked.
