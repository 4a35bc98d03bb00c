Unit benches of the release 1.5 clock gates
===========================================

Release 1.5 adds six clock gates (specification, section Clock gating and
scan). A gate left open costs only power, so the block's testbench cannot
see it, and each gate now has a unit testbench in ``tb/unit``. A bench drives
its unit through normal operation, keeps a model of the gated registers
written from the specification and the interface description, and sorts
every ``clk`` cycle into a class by the conditions of the gate's enable:

* In a load cycle the group must take a new value, and the gated clock must
  pulse at the edge that ends it. The model's check of every value behind the
  gate fails too if the pulse is missing.
* In a hold cycle every condition of the gate's enable is false, and the
  gated clock must not pulse.
* While ``rst_n`` is low every gate over registers without a reset must
  pulse, which is every gate but the coefficient gate.
* For three cycles of each bench ``scan_en`` is 1, and the gate must pulse.
  It is 0 in every other cycle.

The benches reach the gated clock and the enable through the wrapper
instance (``dut.u_stored_gate.gated_clk``), and sample the clock a quarter
period after each rising edge of ``clk``. The plusarg ``+gate_fault=open`` or
``closed`` forces the wrapper's ``enable`` to 1 or 0 from time 0, and
``+fault_gate`` names the gate. The runs below were made on the working tree
at ``d38e3f5`` with the benches and the target ``unit-gate-faults`` added.


What each bench drives
----------------------

``regs_stored_gate_tb`` covers ``u_regs.u_stored_gate``. The bench acts as the
ring node and models the request synchronizer, the acknowledge and every
register of the interface description. It reads every register and three
unused addresses after reset, writes every register, and loads the window
twice with 256 words, mostly above 0xC000 so that 403 of 522 stored words
carry into the upper byte. Window writes are refused with WINDOW_VALID, RUN,
ENGINE_BUSY and SOLVER_BUSY set and in the cycle after RUN_ACTIVE falls, and
accepted when RUN_ACTIVE falls one cycle earlier. Then 359 block ends, 406 skipped solves (enough to
saturate SKIPPED_SOLVES) and 55 publishes arrive, some in the same cycle as an
access, and TONE_BIN is read for every TONE_SELECT while the status inputs
change. Every output is compared with the model after every edge, and the
read data must survive a reset. The load cycles are those in which an access
executes, a window word is on the window port, its carry is added, a block
ends, or a solve is skipped or published.

``coef_gate_tb`` covers ``u_coef_out.u_clock_gate``. It publishes 15 sets with
``coef_ready`` high, low for 20 to 60 cycles first, toggled in every cycle,
random, and high in short bursts, and discards one more set by a reset with
``coef_ready`` low. ``coef_valid``, ``coef_pending`` and ``coef_data`` are
compared with a valid/ready model after every edge. The load cycles are a
publish or a word offered. Reset cycles are counted but not checked, because
the registers behind this gate have a reset.

``fft_gates_tb`` covers ``u_fft.u_port_gate``, ``u_fft.u_window_gate`` and
``u_fft.u_stage_gate`` with one engine, the window SRAM and the four stage
banks. The bench models the capture read port, the window port of the
register file and the spectrum reads of the readout. It loads a random window
with gaps between words, runs five blocks, four of them back to back and the
fifth after a late snapshot, loads Hann words 0 to 99 and runs three more
blocks, and after a reset loads a new window and runs one block. Each block's
spectrum is computed by the fixed-point steps of the specification (section
FFT) and compared with the 256 values of the stage-9 stream and with all 512
bins read through the spectrum port. Every capture read index, window SRAM
access and bank enable is held to the schedule below.

============  ==============================  ===============================================
gate          load cycles                     hold cycles
============  ==============================  ===============================================
port gate     a window write, or a stage-1    all others
              window read issued (stage
              cycles 0 to 255)
window gate   stage-1 cycles 2 to 257, where  outside stage 1, or no butterfly in the
              a word leaves the window SRAM   pipeline
stage gate    a butterfly enters pipeline     no butterfly in the pipeline, or every stage
              cycle 1 to 6 after one of       number in it and entering it the same
              another stage
============  ==============================  ===============================================

``capture_write_gate_tb`` covers ``u_capture.u_write_gate`` with the capture
unit and its two SRAMs. It takes 16 snapshots from a bus with new samples in
every cycle and ``smp_valid`` without gaps, with a gap chance of 1 or 3 in
100, and after a 150-cycle gap, arms again during a snapshot, and resets
during one. Each snapshot is read as stage 1 reads it (r = 0, 255, 1, 254, ...)
and re-armed in the cycle after the last read, and some are also read at
random indices. The read samples are compared with the model three cycles
after the index, and ``snapshot_ready`` must be low until a snapshot is
complete. The load cycles are the arm cycle, every cycle until the 64th
consecutive valid one, and the cycle after it, in which the SRAM words of
that last bus cycle load.


Timing the bench assumes
------------------------

Four latencies are not given in the documents. The benches take them as
below, so that another timing fails a value check instead of passing
unseen:

* The register file pulses ``window_write`` in the cycle after a stored word's
  access executes, adds the word to the window sum at the end of that cycle
  and its carry at the end of the next.
* ``snapshot_ready`` rises at most two cycles after the last bus cycle of a
  snapshot.
* Stage 1 presents index r_j at the capture read port and reads w[r_j] at the
  window SRAM pins in stage cycle j + 1, one cycle ahead of the capture SRAM
  read, which is the butterfly's cycle 0. Stages 2 to 9 have cycle 0 in stage
  cycle j + 1.
* The capture arm after stage 1 comes in stage-1 cycles 257 to 263.


Results
-------

Run ``gate-benches`` is ``make -f scripts/checks.mk unit-tests``. All five unit
benches pass, each in under a second::

    unit tests: capture_write_gate_tb PASS
    unit tests: coef_gate_tb PASS
    unit tests: fft_gates_tb PASS
    unit tests: readout_saturation_tb PASS
    unit tests: regs_stored_gate_tb PASS
    unit tests: 5 passed, 0 failed

The four gate benches passed with seeds 1 to 10 as well. The cycles checked
in each class are:

===========================  ======  ======  =====  ====  ===========  =======
gate                         load    hold    reset  scan  not checked  checks
===========================  ======  ======  =====  ====  ===========  =======
``u_regs.u_stored_gate``      3,134   9,942     14     3            0  179,455
``u_coef_out.u_clock_gate``     397     369      0     3           11    2,731
``u_fft.u_port_gate``         2,916  22,568     20     3            0  377,762
``u_fft.u_window_gate``       2,304  23,126     20     3           54
``u_fft.u_stage_gate``          474  24,908     20     3          102
``u_capture.u_write_gate``    1,800   4,260     14     3            0   19,121
===========================  ======  ======  =====  ====  ===========  =======

The checks column counts every check of the bench, values included. Of the
capture write gate's hold cycles, 3,795 have reads in flight.

Run ``gate-faults`` is ``make -f scripts/checks.mk unit-gate-faults``. All 12
fault runs fail, and each fails in the faulted gate's own class checks::

    unit gate faults: regs_stored_gate_tb u_stored_gate open fails, exit 1: u_stored_gate: 0 load cycles without a pulse, 9942 hold cycles with one; 179455 checks, 9942 failures
    unit gate faults: regs_stored_gate_tb u_stored_gate closed fails, exit 1: u_stored_gate: 3134 load cycles without a pulse, 0 hold cycles with one; 179455 checks, 107115 failures
    unit gate faults: coef_gate_tb u_clock_gate open fails, exit 1: u_clock_gate: 0 load cycles without a pulse, 369 hold cycles with one; 2731 checks, 369 failures
    unit gate faults: coef_gate_tb u_clock_gate closed fails, exit 1: u_clock_gate: 397 load cycles without a pulse, 0 hold cycles with one; 2731 checks, 1543 failures
    unit gate faults: fft_gates_tb u_port_gate open fails, exit 1: u_port_gate: 0 load cycles without a pulse, 22568 hold cycles with one; 377762 checks, 22568 failures
    unit gate faults: fft_gates_tb u_port_gate closed fails, exit 1: u_port_gate: 2916 load cycles without a pulse, 0 hold cycles with one; 377762 checks, 12746 failures
    unit gate faults: fft_gates_tb u_window_gate open fails, exit 1: u_window_gate: 0 load cycles without a pulse, 23126 hold cycles with one; 377762 checks, 23126 failures
    unit gate faults: fft_gates_tb u_window_gate closed fails, exit 1: u_window_gate: 2304 load cycles without a pulse, 0 hold cycles with one; 377762 checks, 6932 failures
    unit gate faults: fft_gates_tb u_stage_gate open fails, exit 1: u_stage_gate: 0 load cycles without a pulse, 24908 hold cycles with one; 377762 checks, 24908 failures
    unit gate faults: fft_gates_tb u_stage_gate closed fails, exit 1: u_stage_gate: 474 load cycles without a pulse, 0 hold cycles with one; 373154 checks, 88158 failures
    unit gate faults: capture_write_gate_tb u_write_gate open fails, exit 1: u_write_gate: 0 load cycles without a pulse, 4260 hold cycles with one; 19121 checks, 4260 failures
    unit gate faults: capture_write_gate_tb u_write_gate closed fails, exit 1: u_write_gate: 1800 load cycles without a pulse, 0 hold cycles with one; 19121 checks, 5312 failures
    unit gate faults: 12 of 12 fault runs failed as they must

The first failing lines of each run are the gate's own. A gate forced open
fails in the first hold cycle after reset, and a gate forced closed in every
reset cycle where the bench checks it and then in its first load cycle, where
the values behind it also go wrong::

    [48.2 ns] FAIL u_stored_gate: gated clock 1 in a hold cycle (enable 1)
    [98.2 ns] FAIL u_stored_gate: gated clock 0 in a load cycle (access, enable 0)
    [98.2 ns] FAIL ring_read_data xx, expected 7c
    [48.2 ns] FAIL u_clock_gate: gated clock 1 in a hold cycle (enable 1)
    [198.2 ns] FAIL u_clock_gate: gated clock 0 in a load cycle (publish 1, word offered 0, enable 0)
    [198.2 ns] FAIL coef_valid 0, expected 1
    [76.8 ns] FAIL u_port_gate: gated clock 1 in a hold cycle, cycle 0 of stage 0, window write 0 (enable 1)
    [155.3 ns] FAIL u_port_gate: gated clock 0 in a load cycle, cycle 0 of stage 0, window write 1 (enable 0)
    [160.7 ns] FAIL window write of xxxx at x, expected 20f7 at 160
    [76.8 ns] FAIL u_window_gate: gated clock 1 in a hold cycle, cycle 0 of stage 0 (enable 1)
    [9325.7 ns] FAIL u_window_gate: gated clock 0 in a load cycle, cycle 2 of stage 1 (enable 0)
    [76.8 ns] FAIL u_stage_gate: gated clock 1 in a hold cycle, cycle 0 of stage 0, pipeline empty (enable 1)
    [5.4 ns] FAIL u_stage_gate: gated clock 0 during reset (enable 0)
    [9373.9 ns] FAIL bank 0 enable x write x in cycle 9 of stage 1, expected 1 1
    [62.5 ns] FAIL u_write_gate: gated clock 1 in a hold cycle (enable 1)
    [283.9 ns] FAIL u_write_gate: gated clock 0 in a load cycle (arm 1, taking 0, last words 0, enable 0)

With the window gate closed, 4,608 of the 6,932 failures are the stream
values and spectrum reads of the nine blocks, so the transform check catches
the gate alone as well. The target counts a run as tested only if its log
shows the forced enable. With a gate name that the bench does not have
(``UNIT_GATE_BENCHES=coef_gate_tb:u_no_gate``), both runs print ``NOT RUN``
and the target fails.

On a copy of the RTL outside the repository, twelve one-line changes of the
enables each failed their bench: the carry, the publish or the reset left out
of the register file's enable, ``coef_ready`` added to the coefficient gate's,
the port gate open for all of stage 1, the window gate open in stage 2 or in
every stage or closed while only a butterfly's cycle 0 is in the pipeline, the stage gate without
``valid`` or without the stage comparison, and the capture gate qualified by
``smp_valid`` or opened for reads.


Not checked
-----------

No disagreement between the RTL and the specification was found. The window
gate's stage-1 cycles 258 to 263 and the stage gate's cycles in which a new
stage only reaches pipeline cycle 7, or in which the stage numbers are still
unknown to the model after a reset, are counted but not checked, since the
enable's conditions hold there but nothing must load. The coefficient gate is
not checked during reset. A gate forced closed also fails the reset checks,
because its registers then never leave the unknown value. The load-cycle
counts above show that the load checks catch it on their own. The benches
run at the 140 MHz period with the kit's functional models, so they say
nothing about the timing of the enables.
