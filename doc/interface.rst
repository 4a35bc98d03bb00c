Lauter-TICAL interface
======================

This document gives what is seen at the ports and registers of ``tical``,
fully enough to verify the block from. The signal processing behind the
registers is in the specification (:doc:`spec`).


Ports
-----

===================  ===  =====  =====  ========  ==============================================
port                 dir  width  edge   clock     use
===================  ===  =====  =====  ========  ==============================================
``clk``              in   1      north            main clock, 140 or 160 MHz by speed grade
``ring_clk``         in   1      north            register-ring clock, 50 MHz
``rst_n``            in   1      north            main-domain reset, active low
``ring_rst_n``       in   1      north            ring-domain reset, active low
``smp_valid``        in   1      west   clk       qualifies ``smp_data``; no back-pressure
``smp_data``         in   96     west   clk       eight 12-bit samples, channel c in bits 12c+11:12c
``coef_valid``       out  1      east   clk       coefficient word valid
``coef_ready``       in   1      east   clk       the correction filters accept the word
``coef_data``        out  64     east   clk       coefficient word
``ring_in_valid``    in   1      south  ring_clk  byte from the upstream ring node
``ring_in_data``     in   8      south  ring_clk
``ring_out_valid``   out  1      south  ring_clk  byte to the downstream ring node
``ring_out_data``    out  8      south  ring_clk
``scan_en``          in   1      north            scan shift enable and clock-gate test enable
``scan_mode``        in   1      north            static test mode; bypasses the reset synchronizers
``scan_in``          in   8      north            scan chain inputs
``scan_out``         out  8      north            scan chain outputs
===================  ===  =====  =====  ========  ==============================================

The top module has two parameters: ``TONES``, the number of tracked tones
(8 to 24, 16 by default), and ``NODE_ADDR``, the 7-bit ring node address
(``7'h15`` by default). In functional use ``scan_en`` and ``scan_mode`` are
held at 0.

``clk`` and ``ring_clk`` are asynchronous. The ring timing in this document
holds while three ``clk`` periods, together with the clock-to-output delay and
setup time of both crossings, fit into two ``ring_clk`` periods. The ``clk``
period must therefore stay below two thirds of the ``ring_clk`` period, so at
a 50 MHz ``ring_clk`` the main clock must be faster than 75 MHz. At exactly
two thirds nothing is left for those delays. In run ``clock-ratio-bound``, a
20 ns ``clk`` against a 30 ns ``ring_clk`` gave BUSY to frames for this node
that started 8 cycles apart whenever the edges of both clocks coincided, and
a ``clk`` period 0.05% beyond two thirds gave BUSY at drifting phases, while
13.33 ns against 20 ns never did. Simulation has no register delay. In the
layout the register delay, wire and setup of both crossings must also fit, so
the longest period of a layout is shorter than the RTL bound, as given for
each speed grade below. If you run ``clk`` slower, for bring-up, slow
``ring_clk`` down by more than the same ratio (a 50 MHz ``clk`` with
``ring_clk`` at 33 MHz, for example). Beyond the bound an access stays open
longer, and frames for this node that start 8 cycles apart can come back BUSY.

Speed grades
~~~~~~~~~~~~

The block comes in a 140 MHz and a 160 MHz speed grade (specification,
section Speed grades). Their ports, registers and behaviour are the same, and
only the period at which ``clk`` is timed differs. The figures are for a
20 ns ``ring_clk``.

======================================  ======================  ==============================================
figure                                  140 MHz grade           160 MHz grade
======================================  ======================  ==============================================
levels                                  ``tical``,              ``tical_160``, ``tical_narrow_160``
                                        ``tical_narrow``
shortest ``clk`` period                 7.142 ns                6.25 ns
``clk`` over ``ring_clk``, shortest     0.357                   0.3125
longest ``clk`` period, RTL             below 13.333 ns         below 13.333 ns
longest ``clk`` period, layout          12.5 ns (80 MHz)        12.5 ns (80 MHz)
scan input delay in mode ``func``       3.571 ns                3.125 ns
======================================  ======================  ==============================================

The RTL bound is two thirds of the ``ring_clk`` period, and the period must
stay strictly below it. The layout bound holds in every layout because the
constraints bound the request and the acknowledge crossing at 1.25 ns each at
the slow corner, so three ``clk`` periods and both crossings fit into two
``ring_clk`` periods (specification, section Register-ring crossing).

The tester changes ``scan_in`` and ``scan_en`` at mid-cycle, so the
constraints of mode ``func``, and the timing models made from them, give both
an input delay of half the ``clk`` period, which is the scan input delay
above. In mode ``shift`` both grades time every port against the 25 MHz shift
clocks alike.

Sample bus
~~~~~~~~~~

``smp_data`` is sampled in every ``clk`` cycle with ``smp_valid`` high. The
block never stalls the bus. Samples that arrive while no snapshot is being
taken are ignored, and so are all samples while ``rst_n`` is low. A cycle with
``smp_valid`` low in the middle of a snapshot restarts that snapshot, so only
64 consecutive valid cycles form one.

Coefficient port
~~~~~~~~~~~~~~~~

The port is a valid/ready interface. A word is transferred in a cycle with
``coef_valid`` and ``coef_ready`` both high. While ``coef_valid`` is high and
the word has not been transferred, ``coef_data`` and ``coef_valid`` stay
unchanged. ``coef_ready`` may be held low for any time. ``coef_valid`` is low
while ``rst_n`` is low and for at least one cycle after it rises, and a reset
discards an unsent set.

The eight words of a set leave in channel order, the last with bit 60 set.
Their format is in the specification, section Coefficient words. While a set
is unsent, a newly finished run is not solved and ``SKIPPED_SOLVES``
increments. The next run then starts from zero, so a skipped run leaves no
trace in later results.


Register ring
-------------

Frames
~~~~~~

The ring carries bytes, one a ``ring_clk`` cycle with ``ring_in_valid`` high.
A frame is four consecutive valid bytes:

====  ===================  ===============================================
byte  content              use
====  ===================  ===============================================
0     ``{node, read}``     bits 7:1 node address, bit 0 high for a read
1     register address
2     data                 write data; carries posted read data on return
3     status               set by the addressed node, see below
====  ===================  ===============================================

Frames are separated by at least one idle cycle, and the first valid byte after
an idle cycle starts a frame. Valid bytes after the fourth, before the next
idle cycle, belong to no frame and are forwarded unchanged. A frame that ends before its fourth byte is
discarded by every node.

The node forwards every byte it parses, one cycle later, on ``ring_out_*``.
Frames for other nodes pass unchanged. In a frame whose node address equals
``NODE_ADDR`` the node replaces byte 2 with posted read data, or 0 when it has
none, and byte 3 with its status:

====  ============  ===========================================================
bit   name          meaning
====  ============  ===========================================================
0     ACCEPTED      this frame's access has been started
1     BUSY          an earlier access was still open; this frame was not executed
2     READ_VALID    byte 2 carries the data of the last accepted read
3     NOT_READY     the main domain is in reset; this frame was not executed
4     DROPPED       an earlier access was withdrawn by a main-domain reset
7:5                 zero
====  ============  ===========================================================

An access is started only once all four bytes of the frame have arrived.
An access stays open until the main domain has acknowledged it and the
acknowledge has been withdrawn again, 6 to 7 ``ring_clk`` cycles after the
fourth byte in simulation and at most 8 when a synchronizer resolves late. A
frame for this node that arrives while an access is open gets BUSY and is not
executed, so a controller can send frames back to back and repeat the ones
that came back busy. Frames for this node that start 8 cycles apart never get
BUSY.

BUSY and NOT_READY can be set together. Posted data and DROPPED are also
returned in a BUSY or NOT_READY frame. Posted data is cleared only when the
fourth byte of the frame that returns it has arrived, so a frame cut after
byte 2 leaves the data for the next frame.

Posted reads
~~~~~~~~~~~~

A read frame starts the access. Its data returns in byte 2 of the next frame
addressed to this node after the read has completed, with READ_VALID set. That
next frame can be a read of another register, a write, or a read of an unused
address to fetch the data alone. Data that has been returned once is not
returned again. A read that was accepted after a write to the same register
returns the written value, because accesses are executed in the order they
were accepted.

DROPPED is reported once, in the next frame addressed to this node, and then
cleared. A dropped access may or may not have been executed in the main domain,
but a write is always either complete or absent.

Registers
~~~~~~~~~

All registers are 8 bits wide and in the main domain. A write to a read-only
or unused address is ignored, and a read of an unused address returns 0.
Bits outside a register's fields, and a read of WINDOW_DATA_HIGH, read as 0.

=====  ==================  ======  =======  ===========================================
addr   name                access  reset    fields
=====  ==================  ======  =======  ===========================================
0x00   ID                  RO      0x7C     block identifier
0x01   CTRL                RW      0x00     bit 0 RUN, bit 1 ACCUMULATE
0x02   STATUS              RO      0x00     see below
0x03   AVERAGE             RW      0x03     bits 2:0, a run accumulates 2^n spectra after its survey (7 reads back as 7 and counts as 6)
0x04   GUARD               RW      0x04     bits 4:0, guard width D in bins
0x05   FLOOR               RW      0x10     tone floor, magnitude 128 x FLOOR
0x06   SKIP_FRACTION       RW      0x40     image limit, SKIP_FRACTION / 256 of the tone
0x07   OFFSET_LIMIT        RW      0x10     offset-line limit, magnitude 16 x OFFSET_LIMIT
0x08   WINDOW_ADDRESS      RW      0x00     window word pointer
0x09   WINDOW_DATA_LOW     RW      0x00     low byte of the next window word
0x0A   WINDOW_DATA_HIGH    WO               high byte; a write stores the word
0x0B   TONE_SELECT         RW      0x00     bits 4:0, list slot 1 to TONES for TONE_BIN
0x0C   TONE_BIN            RO      0x00     bin of the held list's selected slot, 0 if the slot is empty, no list is held or TONE_SELECT is outside 1 to TONES
0x0D   BLOCK_COUNT         RO      0x00     spectra completed, modulo 256
0x0E   SKIPPED_SOLVES      RO      0x00     solves skipped, saturates at 255
0x0F   SOLVE_COUNT         RO      0x00     solves completed, modulo 256
0x10   TONE_COUNT          RO      TONES    the TONES parameter
0x11   RESULT              RO      0x00     bit 0 offset had data, bit 1 gain and skew had data, in the last solve
0x12   OFFSET_GUARD        RW      0x08     bits 4:0, guard of the offset flag in bins
=====  ==================  ======  =======  ===========================================

STATUS bits:

===  ===============  ========================================================
bit  name             meaning
===  ===============  ========================================================
0    ENGINE_BUSY      a block is being transformed
1    WINDOW_VALID     all 256 window words have been loaded since the last reset
2    RUN_ACTIVE       an averaging run is in progress
3    SOLVER_BUSY      the solver is working
4    COEF_PENDING     a coefficient set is unsent
5    WINDOW_ERROR     a window write was refused, because the engine was not
                      stopped or the solver was working, or because it was
                      a WINDOW_DATA_HIGH write with WINDOW_VALID set
6    LIST_VALID       a tone list is held
7    OFFSET_FLAG      the last spectrum raised the offset flag
===  ===============  ========================================================

Window loading
~~~~~~~~~~~~~~

The window is loaded while the engine is stopped and the solver is idle,
that is with ``CTRL.RUN``, ENGINE_BUSY and SOLVER_BUSY all low, and not in
the cycle after RUN_ACTIVE falls, in which a solve may start before
SOLVER_BUSY rises. A
WINDOW_ADDRESS or WINDOW_DATA_HIGH write at any other time is ignored and sets
WINDOW_ERROR, because the solver divides the offsets by the window sum and the
engine reads the window. An accepted write to WINDOW_ADDRESS sets the pointer,
clears WINDOW_VALID, the load count, the window sum and WINDOW_ERROR, and ends
an averaging run in progress without a solve, since that run's sums were taken
with the old window. The next run starts with a survey under the new window.
A write to WINDOW_DATA_HIGH stores ``{HIGH, WINDOW_DATA_LOW}`` as ``w[pointer]``,
adds it to the window sum and increments the pointer (modulo 256) and the load
count. When the count reaches 256, every word has been written once and
WINDOW_VALID is set.

While WINDOW_VALID is set, a WINDOW_DATA_HIGH write is refused. Nothing is
stored, the pointer, the load count and the window sum keep their values,
WINDOW_VALID stays set and WINDOW_ERROR is set. A word past the 256th would
otherwise replace an earlier word and be added to the window sum a second
time. To change the window, you write WINDOW_ADDRESS first, which starts a new
load and clears WINDOW_ERROR.


The engine runs only while RUN and WINDOW_VALID are both set. A main-domain
reset clears WINDOW_VALID, because a reset asserted during an SRAM access can
disturb the window SRAM. The window must therefore be loaded again after every
``rst_n``.

Run control
~~~~~~~~~~~

Changing RUN from 0 to 1 while the engine is idle starts it, and it begins
with the next snapshot that arrives after that. A write that leaves RUN set
neither restarts the engine nor re-arms the capture. If RUN is cleared and set again while a
block is running, the engine goes on with the snapshot taken after that
block's stage 1, which may have begun before RUN was set again. Clearing RUN lets the current block finish and starts no
other. ACCUMULATE lets runs start. Clearing it lets the current run finish,
including its solve. The held tone list can be read back in every block through
TONE_SELECT and TONE_BIN. It changes only at the survey of a new run.
RUN_ACTIVE rises at the survey and falls when the run's sums are complete,
whether the solve then starts or is skipped. An averaging run in progress goes
on when RUN is set again.


Where requests meet
-------------------

==============================================  =============================================
case                                            outcome
==============================================  =============================================
ring access while the engine runs               executed at once; control registers take
                                                effect at the next block or run as stated
frame for this node while an access is open     BUSY, not executed
two frames back to back                         first accepted, second BUSY
read after write to one register                returns the written value
window write while the engine or solver works    ignored, WINDOW_ERROR set
WINDOW_DATA_HIGH write with WINDOW_VALID set    ignored, WINDOW_ERROR set; pointer, window
                                                and window sum unchanged
WINDOW_ADDRESS write during an averaging run    the run ends without a solve; the next
                                                run starts with a survey
RUN cleared during a block                      the block completes, no new block starts
solve due while a set is unsent                 solve skipped, SKIPPED_SOLVES counts it
solver and readout on the accumulator SRAM      never overlap: the solver runs in the block
                                                after a run, whose spectrum is not accumulated
``coef_ready`` held low                         the set waits, later solves are skipped
sample-bus gap during a snapshot                snapshot restarts at the next valid cycle
sample-bus gap between snapshots                blocks start later; nothing else changes
AVERAGE, GUARD or limits written during a run   GUARD, FLOOR, OFFSET_LIMIT and
                                                OFFSET_GUARD are
                                                taken at bin 0 of each spectrum's
                                                stream, SKIP_FRACTION when a
                                                spectrum completes, AVERAGE at the
                                                survey of the next run
TONE_BIN read during a survey's selection       0, or a partly filled list, until
                                                LIST_VALID rises (at most 1,221
                                                cycles after the survey spectrum)
==============================================  =============================================


Resets
------

========================  =========================================================
event                     what happens
========================  =========================================================
``rst_n`` low             every main-domain register but the ring read data returns to its reset value,
                          the engine stops, the window becomes invalid, unsent
                          coefficients are dropped, ``coef_valid`` is low and
                          ``smp_valid`` is ignored. The ring node's copy of the
                          reset clears at once. From the first ``ring_clk`` edge
                          after the fall, the node answers frames for this node
                          with NOT_READY and executes none of them, withdraws a
                          request whose acknowledge it has not yet seen and
                          reports it as DROPPED, and forwards all other frames.
                          An access whose acknowledge the node has seen
                          completes, a read with its data.
``ring_rst_n`` low        ``ring_out_valid`` is low. The main domain completes an
                          access whose request it has already seen, with the held
                          fields, or never starts it. No write is partial.
                          Posted read data and a pending DROPPED report are
                          cleared, so a read whose data has not come back must
                          be repeated. WINDOW_ADDRESS reads the current pointer,
                          which tells whether a WINDOW_DATA_HIGH write whose
                          status byte the reset cut was stored. Repeating a
                          stored one stores the word twice.
after ``ring_rst_n``      the node neither parses nor forwards bytes until it has
                          seen an idle input cycle, so a frame cut by the reset is
                          never passed on as a shorter frame.
both low                  as each alone
========================  =========================================================

Each reset must be held low for at least four ``ring_clk`` cycles (80 ns).

When ``rst_n`` falls, the node's copy is cleared without waiting for
``ring_clk``, so every frame whose fourth byte is sampled after the fall gets
NOT_READY until the copy has risen again. A fall inside the setup window of an
edge can reach the node after that edge has sampled a fourth byte. That frame
was accepted before the reset. It returns ACCEPTED, its request is withdrawn,
the next frame for this node reports DROPPED, and the access is never
executed.

The ring node samples its input again from the third ``ring_clk`` edge after
``ring_rst_n`` rises, and a frame whose first byte arrives then is parsed if
the input was idle at the edge before. A frame in flight when the reset ends
is dropped. After ``rst_n`` alone the node accepts an access from 2 to 7
``ring_clk`` edges after the release, once its copy of ``rst_n`` has risen
through its two flip-flops on ``ring_clk``; frames before that get NOT_READY.
After ``ring_rst_n`` or both resets, the first fourth byte accepted comes 5 to
9 edges after the release.
