Lauter-TICAL specification
==========================

Lauter-TICAL is the calibration back end of an 8-channel time-interleaved
digitizer. It takes snapshots of the merged sample stream, transforms each
snapshot with a windowed 512-point FFT, tracks the strongest input tones,
resolves every tone into eight per-channel complex amplitudes, averages them
over a programmed number of blocks and fits each channel's offset, gain and
skew error by least squares. The results leave on the coefficient port towards
the correction filters. The block is one flat level, ``tical``, in IHP SG13G2,
with a main clock ``clk`` and a 50 MHz register-ring clock ``ring_clk``.
The main clock runs at 140 MHz or, in the 160 MHz speed grade, at 160 MHz.

This document is the specification that the RTL, the reference model and the
testbench are written from. The ports and registers, with every ordering rule,
are in the interface description (:doc:`interface`). The faults found in the
review of the plan, and the tests that cover them, are in :doc:`design_review`.

.. contents::
   :local:
   :depth: 1


Operation
---------

You use the block in this order:

1. Release both resets. The engine is stopped and the window is invalid.
2. Load the 256-word half window through the register ring
   (``WINDOW_ADDRESS``, ``WINDOW_DATA_LOW``, ``WINDOW_DATA_HIGH``).
3. Program ``AVERAGE``, ``GUARD``, ``FLOOR``, ``SKIP_FRACTION`` and
   ``OFFSET_LIMIT`` if the reset values do not suit the window.
4. Set ``CTRL.ACCUMULATE`` and ``CTRL.RUN``.

The engine then processes one snapshot per block, back to back while samples
keep arriving. Averaging runs follow each other as long as ``ACCUMULATE`` is
set. At the end of every run the solver sends eight coefficient words, one per
channel.


Data flow
---------

Snapshots and blocks
~~~~~~~~~~~~~~~~~~~~

The sample bus carries eight 12-bit two's-complement samples per ``clk``
cycle. Sample ``n`` of a snapshot is channel ``n mod 8`` of bus cycle
``n div 8``, so channel ``c`` is in bits ``12c+11:12c``. A snapshot is 512
consecutive valid samples, that is 64 consecutive cycles with ``smp_valid``
high. A cycle with ``smp_valid`` low, while a snapshot is being taken,
restarts the snapshot at the next valid cycle, because a gap breaks the uniform
sampling that the spur analysis relies on.

The capture unit is armed when the engine starts and again when stage 1 of a
block has read the capture memories. Once armed, it takes the next 64
consecutive valid cycles, and then holds the snapshot until it is armed again.
A block starts two cycles after its snapshot's last bus cycle, or when the
block before it ends if that is later. The capture unit takes the next
snapshot from the bus cycle 258 cycles after a block starts, or from the first
valid cycle after it. A block is numbered by the snapshot it transforms, and its
result is called the spectrum of that block.

Block timing
~~~~~~~~~~~~

The engine performs 9 radix-2 stages. Each stage issues 256 butterflies, one a
cycle, and needs 8 more cycles until its last result is written, so a stage
takes 264 cycles and a block takes 9 x 264 = 2,376 cycles. With samples
arriving without gaps, blocks start every 2,376 cycles, which is the sustained
throughput of the block. The specification's bound is 2,380 cycles between two
block starts, and the workload run prints the longest interval it sees.

Because the capture unit is re-armed right after stage 1, the next snapshot's
last bus cycle is 321 cycles into a block, long before the block ends. With samples
arriving without gaps, the second snapshot after RUN is set starts 260 cycles
after the first snapshot's last bus cycle, and every later one exactly 2,376
cycles, or 19,008 samples, after the one before.

Capture memories
~~~~~~~~~~~~~~~~

The snapshot is stored in two 64x64 SRAMs, four samples a word in bits 47:0
(sample ``4q+k`` in bits ``12k+11:12k`` of word ``q``). Word ``q`` (0 to 127)
lies in SRAM ``q[0] xor q[6]`` at address ``q[6:1]``. The two words of one bus
cycle then go to different SRAMs at the same address, and samples ``n`` and
``n+256``, which stage 1 pairs, always lie in different SRAMs. Bits 63:48 are
written as zero.

FFT
~~~

The engine computes, for the snapshot ``x[n]`` and the window ``w[n]``,

.. math::

   X[k] \approx \frac{1}{32} \sum_{n=0}^{511} x[n]\, \frac{w[n]}{65536}\, e^{-j 2\pi n k / 512}

in the fixed-point steps below. It uses decimation in time with bit-reversed
input order. Position ``p`` of the data array (0 to 511) holds ``x[rev9(p)]``
at the start, where ``rev9`` reverses 9 bits.

*Window.* The window SRAM holds ``w[0]`` to ``w[255]``, unsigned 16-bit values
that stand for ``w/65536``. The second half mirrors the first,
``w[511-n] = w[n]``.

*Stage 1* pairs positions ``2r'`` and ``2r'+1``, which hold samples ``r`` and
``r+256`` for ``r = rev9(2r')``, with ``r`` from 0 to 255. Sample ``r+256``
takes ``w[255-r]``. Both products are exact, and the butterfly is

.. code-block:: text

   a  = x[r]     * w[r]              (12-bit signed x 16-bit unsigned)
   b  = x[r+256] * w[255-r]
   A  = sat16((a + b + 2^12) >>> 13)  real part of position 2r'
   B  = sat16((a - b + 2^12) >>> 13)  real part of position 2r'+1

with zero imaginary parts. ``>>>`` is an arithmetic shift (floor), so every
rounding in this document is round half up. ``sat16`` clips to -32768 to
32767.

*Stages s = 2 to 9* pair positions ``i`` and ``i+h`` with ``h = 2^(s-1)``,
for every ``i`` whose bit ``s-1`` is zero. The twiddle index is
``t = (i mod h) * 2^(9-s)``, and the twiddle table gives
``C[t] = round(32767 cos(2 pi t / 512))`` and
``S[t] = round(32767 sin(2 pi t / 512))`` (Python's ``round``; the exact
table is the one that the reference model prints). With ``a`` the value at
``i`` and ``b`` the value at ``i+h``:

.. code-block:: text

   pr = b.re * C[t] + b.im * S[t]          product b * (C - jS), exact
   pi = b.im * C[t] - b.re * S[t]
   X[i].re   = sat16((a.re * 2^15 + pr + 2^15) >>> 16)
   X[i].im   = sat16((a.im * 2^15 + pi + 2^15) >>> 16)
   X[i+h].re = sat16((a.re * 2^15 - pr + 2^15) >>> 16)
   X[i+h].im = sat16((a.im * 2^15 - pi + 2^15) >>> 16)

After stage 9 position ``k`` holds ``X[k]`` in natural order. Every stage
halves, and stage 1 gains 8 from the window scaling, so the overall scale is
1/32. A full-scale sine of amplitude 2047 gives 16,376 in its bin with a flat
window, and about half of that with a Hann window. Because the input is
limited to 12 bits, the magnitude of every stage output stays below 2^15, and
saturation only catches rounding at the limit (an input of -2048 in every
sample gives -32,767 at bin 0).

Twiddles come from a constant table of the first octant (``t`` from 0 to 64)
and octant symmetry.

Stage memories
~~~~~~~~~~~~~~

Each of the two stage memories is two 256x32 banks. Element ``i`` of the array
lives in bank ``parity(i)`` at address ``i >> 1``, where ``parity`` is the XOR
of all nine bits. Bits 31:16 of a word hold the real part and bits 15:0 the
imaginary part. The two operands of every butterfly differ in one bit, so they
always lie in different banks, and so do its two results. Each stage reads
one memory and writes the other. Stage 1 of block ``k`` writes memory
``k mod 2``, so a spectrum is in memory ``k mod 2`` and block ``k+1`` does not
overwrite it before stage 2 of that block writes its first result, 272 cycles
after the block starts.

Engine pipeline
~~~~~~~~~~~~~~~

The butterfly loop is 8 cycles from read address to written result:

=====  ============================================================
cycle  work
=====  ============================================================
0      address, bank select and twiddle index registered at the bank pins
1      SRAM read; data registered beside the bank pins at the end of the cycle
2      bank swap and stage-1 source select
3, 4   16x16 complex multiply in two stages
5      add, subtract, round, saturate
6      write swap; write data and address registered at the bank pins
7      SRAM write at the next edge
=====  ============================================================

Stage 1 reads the capture SRAMs on the same schedule. It issues butterflies
in the order ``r = 0, 255, 1, 254, 2, 253, ...``, because butterflies ``r``
and ``255-r`` use the same two window words ``w[r]`` and ``w[255-r]``. Each
window word is read once, one cycle ahead, and held for both butterflies.

Peak search
~~~~~~~~~~~

The peak search sees the first output ``X[i]`` of every stage-9 butterfly,
that is bins 0 to 255 in order, and considers bins 1 to 255 for tones. It also
takes bin 256, the second output of the first butterfly, for the offset flag
alone. For every bin it forms the magnitude estimate

.. code-block:: text

   M(b) = max(|re|, |im|) + (min(|re|, |im|) >> 1)      16-bit unsigned, at most 49,152

and the group key ``g(b) = min(b mod 64, 64 - b mod 64)``, from 0 to 32. A
tone at bin ``b`` and all its interleave images ``b + 64m`` and
``-b + 64m`` fall into one group. A bin is a local peak if its magnitude is
at least that of both neighbouring bins (bin 0 is the left neighbour of
bin 1, and bin 255 is compared with bin 254 alone). For each group the peak
search keeps the largest local peak (the smaller bin on a tie) as that
group's candidate. A bin on the skirt of a stronger neighbour is never a local
peak, so it cannot hide a weaker tone of its own group from the pair rule
below.

When the spectrum is complete, candidates are taken in order of decreasing
magnitude (the smaller group key first on a tie). A candidate at bin ``b``
with magnitude ``M`` is passed over if ``M < 128 * FLOOR`` or if
``2 |b - 32m| <= D`` for some integer ``m`` (within D/2 of a multiple of 32).
A candidate within ``D`` bins of a line already kept is part of that line's
main lobe and is passed over too. Every other candidate is kept as a line.

Two lines ``b`` and ``b'`` disturb each other if ``|s - 64m| <= D`` for some
``m``, with ``s = b + b'`` or ``s = |b - b'|``, because each then lies near
the other's read bins. Both lines of such a pair are left out of the list,
since leaving out only the weaker one would still corrupt the stronger one's
estimates. The remaining lines fill slots 1, 2, ... of the list in order of
magnitude until ``TONES`` slots are used. Unused slots hold bin 0 and stay
empty. ``D`` is the ``GUARD`` register.

In every spectrum, the peak search also raises the offset flag if any bin
``b`` from 1 to 256 with ``|b - 64m| <= G`` for some ``m`` has
``M(b) > 16 * OFFSET_LIMIT``, where ``G`` is the ``OFFSET_GUARD`` register. Such a line would leak into the offset group.
Bin 256 of a real input is real: stage 1 writes real values, and every
butterfly on the path to bins 0 and 256 multiplies by the twiddle factor 1,
so its imaginary part is exactly 0 and ``M(256) = |re|``. The peak search
therefore compares ``|re|`` of bin 256 with ``16 * OFFSET_LIMIT`` in the cycle
that bin 0 streams, with no magnitude estimate of its own.
Bins that are exact multiples of 64 count too, since a tone there cannot be
told from an offset pattern, so ``OFFSET_LIMIT`` must be set above the largest
offset spur that you expect.

Readout
~~~~~~~

For a group whose tone bin is ``b``, the readout reads the eight bins
``e_k = 64k + (b mod 64)`` for ``k`` from 0 to 7, two a cycle, in four cycles.
With ``Y_m`` the bin ``(b + 64m) mod 512``, it forms the 8-point inverse DFT
across the images, without the 1/8:

.. code-block:: text

   T_c = sum over m of Y_m * K(c*m mod 8)          exact complex integer
   K(q) = 2^15 * e^(+j 2 pi q / 8), rounded        components 0, +-32768, +-23170
   Z_c = (T_c + 2^14 (1 + j)) >>> 15               per component, 20-bit signed

``Z_c`` is the amplitude of channel ``c``, scaled like the bins, so the tone
bin ``Y_0`` is the mean of the eight ``Z_c``. For a tone group the readout aligns each
channel to the tone's phase in this block:

.. code-block:: text

   mx = max(|Y_0.re|, |Y_0.im|);  e = floor(log2(mx)) if mx > 0, else 0
   A_c = (Z_c * conj(Y_0)) >>> (e + 1)              per component, truncated

This shift is the one rounding that truncates rather than rounding half up.
``A_c`` is then at amplitude scale, between 0.5 and 1.42 times ``|Y_0|`` for
equal channels, independent of the tone's phase, so that sums over blocks do
not cancel. The offset group (``b = 0``) is accumulated without alignment,
``A_c = Z_c``.

A tone group is skipped in a block if any of its seven other bins has
``256 * M(Y_m) > SKIP_FRACTION * M(Y_0)``, because a second line then shares
the group's bins. The offset group is skipped in a block whose spectrum raised
the offset flag. A skipped group leaves its accumulator words unchanged.

Averaging runs
~~~~~~~~~~~~~~

A run takes ``1 + 2^n`` spectra, where ``n`` is ``AVERAGE`` (0 to 6; 7 counts
as 6). The first spectrum of a run is the survey: its peak search result is
latched as the run's tone list, and the readout zeroes all
``(TONES + 1) * 8`` accumulator words while that spectrum would be read. The
next ``2^n`` spectra are accumulated with the latched list. The list cannot be
used for the survey spectrum itself, because the selection finishes after that
spectrum's readout window has closed.

An accepted WINDOW_ADDRESS write ends a run in progress without a solve, and
window writes are refused while the engine runs or the solver works, so every
run's sums and the window sum that divides them belong to one window. A
WINDOW_DATA_HIGH write is also refused while WINDOW_VALID is set, so the
window sum is always the sum of the 256 words in the window SRAM.

Zeroing at every run start means that a run never adds to the sums of an
earlier run, whether that run was solved, skipped or cut by a reset.

The accumulator SRAM holds word ``8s + c`` for slot ``s`` (0 for the offset
group, 1 to ``TONES`` for the tones) and channel ``c``: the real sum in bits
47:24 and the imaginary sum in bits 23:0, both signed and saturated at 24 bits.
Slot 0 is accumulated in every block that does not raise the offset flag, and
a counter keeps the number of blocks added to it.

With ``TONES`` above 16, slots 1 to ``ceil(TONES/2)`` are accumulated in the
even blocks of a run and the other slots in the odd ones, counting the first
accumulated spectrum (the one after the survey) as block 0,
because only 16 tone groups fit in the readout window. ``AVERAGE`` = 0 then
counts as 1.

When the last block of a run has been accumulated, the solver starts, unless
the coefficient port still holds unsent words from the previous solve. In that
case the solve is skipped, and ``SKIPPED_SOLVES`` counts it. While
``CTRL.ACCUMULATE`` stays set, the spectrum after a run's last one is the next
run's survey. A run starts at the
first spectrum that completes with ``CTRL.ACCUMULATE`` set and the solver
idle.

Readout window
~~~~~~~~~~~~~~

The readout reads a spectrum in the 272 cycles after it completes, before
stage 2 of the next block writes that memory. It handles one group every 16
cycles, the offset group first, and reads a group's 8 bins in its first 4
cycles. Group ``j`` (0 for the offset group) reads from cycle ``16j + 1``, so
16 tone groups end their reads at cycle 16 x 16 + 4 = 260, inside the window.
At ``TONES`` = 24 the 12 groups of a half end at cycle 196.

Accuracy
~~~~~~~~

The reference model gives these errors against the injected mismatch, over
30 random mismatch draws of 8 accumulated blocks with tones of 800 to 1,500
LSB and 1 LSB rms noise. The testbench holds the design's results to the
model's bit for bit, and the model's own tests hold the estimates to the
tolerances in the last row.

================================  ========  ========  =====================
case                              offset    gain      skew (sample periods)
================================  ========  ========  =====================
tone at bin 37, Blackman-Harris   0.70 LSB  3.8e-4    1.15e-3
tone at bin 37.3                  0.77 LSB  3.9e-4    1.03e-3
equal tones at 20.3 and 52.3      0.51 LSB  2.2e-4    8.1e-4
tone at bin 10                    0.67 LSB  3.2e-4    3.0e-3
Hann window, 20 LSB offsets       0.41 LSB  3.7e-4    3.0e-3
tolerance                         1.0 LSB   1e-3      0.1 / b
================================  ========  ========  =====================

The offset error comes from the 16-bit rounding inside the FFT, which
repeats from block to block, so longer runs do not reduce it. Gain improves
to about 1.2e-4 over 64 blocks.

Solver
~~~~~~

The solver reads the run's sums ``R[s][c] + j I[s][c]`` and the list bins
``b_s``. Empty slots (``b_s = 0``) are left out. It first finds the shift
``k = max(0, bitlen(Q) - 15)``, where ``Q`` is the largest ``|R|`` or ``|I|``
of the listed tone slots and ``bitlen(Q)`` is the number of bits of ``Q``,
so that every scaled value fits 16 bits. Then, over the listed slots:

.. code-block:: text

   R' = R >>> k,  I' = I >>> k
   M_s = sum over c of R'[s][c]
   V_s = M_s * b_s
   NG[c] = sum over s of M_s * (8 R'[s][c] - M_s)      DG = sum over s of M_s^2
   NS[c] = sum over s of V_s * 8 I'[s][c]              DS = sum over s of V_s^2

These are the least-squares fits of ``8R = M (1 + g_c)`` and
``8I = M (2 pi b / 512) tau_c`` over the tones. The results are

.. code-block:: text

   gain[c]   = div(NG[c] * 2^20, DG)                     gain error, units of 2^-20
   skew[c]   = div(NS[c] * 5215 * 2^10, DS)              skew, units of 2^-16 sample periods
   offset[c] = div(R[0][c] * 2^28, count0 * WSUM)        offset, units of 2^-8 LSB

where ``div(p, q) = sign(p) * min(floor(|p| / q), 2^19 - 1)``, ``5215 * 2^10``
stands for ``2^16 * 512 / (2 pi)`` (within 4 parts in 10^5), ``count0`` is the number of blocks added to
slot 0 and ``WSUM`` is the sum of the 256 loaded window words. The offset
formula follows from the FFT scale: a constant offset ``o`` in channel ``c``
gives ``Z_c = o * WSUM / 2^20`` in each block.

A result has data when its denominator is nonzero. A result without data is
not sent as zero: the channel's last value that had data is sent again, or zero
before the first one since ``rst_n``. Gain error and skew are relative to the mean of the eight
channels, so they add up to zero over the channels apart from rounding. A
positive skew means that the channel samples late.

The solver finishes within 2,000 cycles of its start.

Coefficient words
~~~~~~~~~~~~~~~~~

After a solve the block sends eight words, channel 0 first:

=======  ============================================
bits     field
=======  ============================================
63:61    channel number
60       last word of the set (channel 7)
59:40    offset, signed, 2^-8 LSB
39:20    gain error, signed, 2^-20
19:0     skew, signed, 2^-16 sample periods
=======  ============================================

A set is unsent from the end of the solve until its last word has been
accepted.


Clocks and resets
-----------------

=============  ========  ===============================================
clock          period    use
=============  ========  ===============================================
``clk``        7.142 ns  every unit but the ring node, 140 MHz grade
``clk``        6.25 ns   every unit but the ring node, 160 MHz grade
``ring_clk``   20 ns     ring node; asynchronous to ``clk``
``clk``, slow  12.5 ns   longest period in every layout (Register-ring crossing)
both, shift    40 ns     scan shift at 25 MHz
=============  ========  ===============================================

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-flop reset synchronizer in their own domain. In scan
mode (``scan_mode`` = 1) the synchronizers are bypassed, so the tester drives
the resets directly.

The ring node holds its own copy of the main reset in a two-flop synchronizer
on ``ring_clk``. The copy is cleared asynchronously by the main domain's
synchronized reset as well as by the ring-domain reset, so it falls as soon as
``rst_n`` does and rises through both flip-flops. From the first ``ring_clk``
edge after ``rst_n`` falls, the node therefore accepts no frame (release 1.3,
design review V13-1). In release 1.2 the ring-domain reset alone cleared the
copy, which fell two ``ring_clk`` edges after the main reset, and a frame whose
fourth byte arrived at one of those edges was accepted and then dropped.

Each reset must be held for at least four ``ring_clk`` cycles (80 ns). That
covers the withdrawal of a request at the first ``ring_clk`` edge, the two
edges in which the ring node sees the acknowledge fall, and the main domain's
two-flop request synchronizer and acknowledge, so every handshake is idle when
either reset ends. What each reset does alone is in the interface description.

Register-ring crossing
~~~~~~~~~~~~~~~~~~~~~~

A ring access crosses into the main domain as a four-phase request and
acknowledge, each through a two-flop synchronizer. The ring node holds the
command, register address and write data in registers without reset, loaded
only when a request starts, and the main domain holds the read data in a
register without reset, loaded only when it acknowledges. A main reset that
falls after the ring node's synchronizer has seen the acknowledge therefore
cannot turn the returned data into zero. The receiving side samples these
fields only after its synchronizer has shown the handshake edge, at least two
cycles after they were loaded. Every path from held fields to the other domain
is bounded at one ``clk`` period (7.142 ns, or 6.25 ns in the 160 MHz grade),
so the fields have settled for at least one cycle of the capturing clock when
they are sampled.

The round trip is about 8 ``ring_clk`` cycles, longer than a frame, so a
read returns its data in the next frame addressed to this node.

The ``clk`` period can lie between the grade's period (7.142 or 6.25 ns) and
just below two thirds of the ``ring_clk`` period in the RTL, which allows a
main clock above 75 MHz and up to 140 or 160 MHz with ``ring_clk`` at 50 MHz.
The main domain answers each edge of the request within three ``clk`` cycles
(two synchronizer stages and the acknowledge register). While three ``clk``
periods fit into two ``ring_clk`` periods, each half of the round trip takes
at most four ``ring_clk`` cycles, so an access closes within 8 cycles and a
reset of four ``ring_clk`` cycles finds every handshake idle. Each half also
carries both handshake crossings, that is register delay, wire and setup at
the slow corner from the ring node's request register to the first flip-flop
of the main domain's request synchronizer, and from the acknowledge register
to the first flip-flop of the ring node's synchronizer. The constraints bound
each of the two at 1.25 ns, so three ``clk`` periods of 12.5 ns and both
crossings fit into two ``ring_clk`` periods (3 x 12.5 + 2 x 1.25 = 40 ns). Every
layout that passes sign-off therefore holds the ring timing up to a ``clk``
period of 12.5 ns (80 MHz) at a 50 MHz ``ring_clk``. The other paths between
the domains keep the bound of one ``clk`` period. A slower main clock
keeps an access open longer, and frames 8 cycles apart can then come back
BUSY, so for bring-up you slow ``ring_clk`` down with ``clk``. Beyond one
``ring_clk`` period, a reset of four ``ring_clk`` cycles can also end before
the main domain has dropped its acknowledge. The lower end is the timed period
of the main clock, which is also the bound on the paths of the held fields.


Clock gating and scan
---------------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``tical_clock_gate``, with their test enable on ``scan_en``, so that shift
clocks every flip-flop. A gate is open in every cycle in which a register
behind it can load a new value. Every enable is decoded from registers of the
block, never from an input port, because a gate's clock pin leads its
registers by about 1 ns and no port budget leaves room for that. A gate over
registers without a reset is also open while ``rst_n`` is low, so that the
registers behind it are clocked during reset. The solver's gate is open during
reset for the same reason, because its registers must take their reset values
when ``rst_n`` was already low at power-up.

===============================  ======================================================================================  ================================================================================================================  =======
gate                             registers behind it                                                                     enable                                                                                                            release
===============================  ======================================================================================  ================================================================================================================  =======
``u_fft.u_datapath_gate``        FFT datapath and pipeline indices                                                       a butterfly in the pipeline (``valid``)                                                                           1.0
``u_fft.u_read_gate_0``, ``_1``  stage memory read registers                                                             a read of that memory in the previous cycle                                                                       1.0
``u_capture.u_gate``             capture addresses and read registers                                                    arm, taking, a read or the two cycles after it                                                                    1.0
``u_peak.u_clock_gate``          peak search                                                                             stage 9 stream, candidate pipeline, survey or selection                                                           1.0
``u_readout.u_clock_gate``       readout                                                                                 block end, readout window or window reload                                                                        1.0
``u_readout.u_port_clock_gate``  readout accumulator port                                                                readout window or solver busy                                                                                     1.0
``u_solver.u_clock_gate``        solver                                                                                  solver busy, or reset                                                                                             1.0
``u_regs.u_stored_gate``         register file, all but the request synchronizer, the acknowledge and the window pulses  an access executes, a window word or its carry is added, a block ends, a solve is skipped or published, or reset  1.5
``u_coef_out.u_clock_gate``      ``coef_valid`` and ``coef_data``                                                        a publish, or a word is offered (``coef_valid``)                                                                  1.5
``u_fft.u_port_gate``            window SRAM address and write data, capture read index                                  a window write or a stage-1 window read, or reset                                                                 1.5
``u_fft.u_window_gate``          window words of a butterfly pair                                                        a butterfly in the pipeline during stage 1, or reset                                                              1.5
``u_fft.u_stage_gate``           stage numbers in the pipeline                                                           a butterfly in the pipeline while two neighbouring stage numbers differ, or reset                                 1.5
``u_capture.u_write_gate``       bus register and SRAM write words                                                       arm or taking, or reset                                                                                           1.5
===============================  ======================================================================================  ================================================================================================================  =======

The coefficient registers are gated on the solver's publish and on a held
word. ``coef_ready`` stays in their load select, so a word that the port does
not take is held behind an open gate. The window words of a butterfly pair
are read only in stage 1, and the last stage-1 butterfly takes them within
five cycles of its window read at cycle 255 of the stage, before the stage
count moves on after cycle 263. The stage numbers in the pipeline change only where a stage
begins, and a shift through equal numbers changes nothing, so their gate
changes no value that the registers would hold without it.

The gates of release 1.5 were chosen from the power breakdown of release 1.4
over the workload's running section (run ``power-baseline-1.4``). In that
window the register file and the coefficient registers held their values in
every cycle but an access or a publish, the window SRAM's address followed the
stage counter in every cycle although the SRAM is enabled in about one cycle
in nine, and the bus and write words of the capture unit followed the sample
bus through the 256 read cycles of stage 1. What each gate saved is in run
``power-1.5``. Each new gate has a unit testbench of its own in ``tb/unit``
that checks that it is closed while its group holds and open in every cycle
that loads it, because a gate left open changes only power and the block's
testbench cannot see it.

Scan inserts eight chains after the floorplan. Chain 7 holds the ring domain
and chains 0 to 6 the main domain, balanced by location. No chain mixes clock
domains or ends on the first stage of a synchronizer. In mode ``shift`` both
clocks run at 25 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode``
only bypasses the reset synchronizers.


Speed grades
------------

The block is built in two speed grades that differ only in the period of
``clk``. The 140 MHz grade serves a digitizer of 1.12 GS/s and the 160 MHz
grade, added in release 1.4, one of 1.28 GS/s, because the sample bus carries
eight samples a ``clk`` cycle. Since release 1.5 both grades are built from
the same RTL by the same flow, and they differ only in their settings. Each
grade comes in both outlines (section Outline change), and each pair of grade
and outline is a level with its own sign-off configuration.

==================================  ===========================  ===================================
figure                              140 MHz grade                160 MHz grade
==================================  ===========================  ===================================
levels                              ``tical``, ``tical_narrow``  ``tical_160``, ``tical_narrow_160``
sample rate                         1.12 GS/s                    1.28 GS/s
``clk`` period in mode ``func``     7.142 ns                     6.25 ns
``ring_clk`` period                 20 ns                        20 ns
crossing and reset input bounds     7.142 ns                     6.25 ns
scan input delay in ``func``        3.571 ns                     3.125 ns
synthesis period                    7.142 ns                     6.05 ns
setup margin of the wide repair     none                         0.2 ns
setup margin of the narrow repair   none                         0.05 ns
signed off at                       7.142 ns                     6.25 ns
build folder                        ``build/grade_140/``         ``build/grade_160/``
utilization in the fixed outline    reported                     reported
==================================  ===========================  ===================================

Both grades are made from the RTL of release 1.5 at ``TONES`` = 16, so the
function, every cycle count, the ports, the registers and the reset values
are the same. Clocks and modes keep their names, and only the period of
``clk`` in mode ``func`` changes. The port budgets in ns (``smp_`` 3.2 ns in,
``coef_`` 2.9 ns in and out, ``ring_`` 10 ns), the clock uncertainty (0.21 ns
setup, 0.05 ns hold), the 5% derate for on-chip variation and scan shift at
25 MHz are common to both. The outlines, the SRAM positions, the keep-out, the
power grid and every pin of an outline are the same in both grades and equal
to release 1.4's, so a chip floorplan takes either grade in place of release
1.4. Each grade has its own netlist, layout and timing models.

The constraints set the ``clk`` period once, from ``CLK_PERIOD_NS`` (7.142 ns
when it is not set), and the clock, the bounds on the crossings and the reset
inputs, and the scan inputs' half-period delay all follow it (design review,
SG-1).

Synthesis period
~~~~~~~~~~~~~~~~

The narrow layout can only repair and buffer the wide layout's scan-inserted
netlist (section Outline change), so it inherits whatever margin the wide
netlist leaves. At 140 MHz the narrow layout of release 1.3 ended 0.18 ns
behind the wide one (+0.721 against +0.899 ns). With that netlist at 6.25 ns the butterfly's
multiply path of the narrow layout would miss setup by 0.17 ns (design review,
SG-2). Synthesis and the wide layout's repair therefore aim at about 6.05 ns,
with 0.2 ns of setup margin in the repair, and the narrow repair keeps 0.05 ns
in hand. Both layouts of the grade are signed off at 6.25 ns.

The synthesis constraints hold the port budgets, so the 6.05 ns aim also
covers the paths from and to the ports.

Timing at 6.25 ns
~~~~~~~~~~~~~~~~~

The port budgets stay in ns, so every path from an input port loses the whole
0.892 ns by which the period shrinks. After the budget, the setup uncertainty,
the 0.33 ns setup of the scan flip-flop and the derate, the following remains
inside the block:

======================  ======  ===============  ===============
input                   budget  left at 7.142    left at 6.25
======================  ======  ===============  ===============
``smp_valid``,          3.2 ns  about 3.2 ns     about 2.3 ns
``smp_data``
``coef_ready``          2.9 ns  about 3.5 ns     about 2.6 ns
======================  ======  ===============  ===============

``coef_ready`` is the tighter of the two. Its path takes about 12 stages and
ends in the load enable of the 64 coefficient output registers, a net of 65
loads. In the narrow outline it was predicted at about -0.05 ns (design
review, SG-3), and the review asked the narrow repair to keep that enable's
buffer tree near the east pins. No setting does so, and the path meets its
budget without it. A clock gate's clock pin leads its registers by about
1 ns, so ``coef_ready`` must not feed a gate's enable (design review, PR-4).
The outputs ``coef_valid`` and ``coef_data`` keep 3.14 ns before the
derate for their clock to output and wire, and the ring ports are timed
against ``ring_clk``, which does not change.

The SRAM reads are the other tight paths. The SRAM clock pins are clocked
0.7 ns ahead of the registers in both grades, modelled as a latency of -0.7 ns
on the pins before the clock tree and built by the tree after it. A read is
captured by a scan flip-flop beside the SRAM one cycle later:

==========================================  ===============  ===============
item                                        7.142 ns         6.25 ns
==========================================  ===============  ===============
``clk`` period                              7.142            6.25
setup uncertainty                           -0.21            -0.21
scan flip-flop setup                        -0.33            -0.33
left for the read                           6.60             5.71
early SRAM clock, after the derate          about +0.6       about +0.6
SRAM clock to output, derated (5.15 to      -5.41 to -5.67   -5.41 to -5.67
5.40 ns at the slow corner)
left for the wire on the 256x48             about 1.5        about 0.65
==========================================  ===============  ===============

Of the four SRAM types the accumulator's 256x48 has the slowest read in the
kit's timing views, so the wire from its pins to the capturing register gets
the least room. The floorplan guide (section Clock tree) gives the lead and
the read slack that the layouts reach.

Building a grade
~~~~~~~~~~~~~~~~

You build a grade with ``make grade GRADE=140`` or ``make grade GRADE=160``,
and 140 is the default. Each grade works in its own folder,
``build/grade_140/`` or ``build/grade_160/``, from synthesis on, so one grade
never touches the other's build. Its steps are:

1. Synthesis of the release 1.5 RTL at the grade's synthesis period, 7.142 ns
   or 6.05 ns, into ``synth/`` of the grade's folder.
2. The wide layout with the common flow settings and the grade's clock
   period and repair margin. The die, the SRAM positions, the keep-out, the
   grid and the pins come out as in release 1.4. From release 1.7 the rows
   start 2.88 um east of the keep-out and one row above it, behind a
   placement blockage strip, and Metal1 to Metal4 are blocked 0.42 um along
   its edges (floorplan guide, section Keep-out clearance).
3. The narrow layout from the wide layout's database after scan stitching and
   before repair, by the outline change (section Outline change). It takes
   the pins of the wide layout's final DEF.
4. The ECO stage of each outline, which times the layout as the sign-off
   does (its extractor, its rules and the port budgets' reference pins picked
   again on the extracted wires, with each output port's hold budget counted
   from the fast corner's early arrival of its pin, as the sign-off counts
   it), gives the setup slack above the layout's margin plus 0.05 ns back for
   power where the worst slack lies above that aim: it first sizes each
   flip-flop of a larger drive to drive 1 where all its pins keep the aim,
   then sizes logic cells down and takes out setup-repair buffers, with the
   registers, hold buffers, clock network cells and port buffers kept and
   the two handshake endpoints excepted for the recovery alone, their
   bounds set again after it and checked (a recovery
   that the router took back whole is tried again 0.01 ns higher; runs
   ``power-1.8`` and ``power-1.11``), repairs setup to the margin and hold
   with 0.02 ns,
   judging the margin without the two handshake crossings, whose slack is
   taken against their own bound (section Register-ring crossing),
   on the scan paths too, and mends every data net whose slew at the slow
   corner exceeds about a tenth of the clock period (``ECO_MAX_SLEW``,
   0.70 ns at 140 MHz and 0.62 ns at 160 MHz), then the spare groups, placed in the
   grade's flow from the layout's own route by the rules of section Spare
   cells (20 cells a group, every logic cell within 150 um of a complete
   group, 1% to 3% of the cells).
5. The fill stage of each outline (section Metal fill).

The final layouts are the ``base_fill`` and ``narrow_fill`` results of the
grade's ``flow/`` folder, with the filled GDS ``6_final_fill.gds``. Each
layout's repairs aim 0.2 ns plus the fill's cost on that layout above the
clock, so that it keeps 0.2 ns of setup slack with fill. The power recovery
brings many paths to the margin, so in ``tical`` and ``tical_160`` the cost
that counts is the largest that the fill takes from one endpoint, plus 0.05
ns for the spread between builds: 0.50 and 0.45 ns. ``tical_narrow_160``
keeps 0.65 ns, because at 0.45 ns its reset net from
``u_main_reset.released`` lost 0.252 ns to the fill and the layout ended at
+0.1996 ns with fill (run ``slew-bound-1.8``). ``tical_narrow`` counts the
fill's cost on its worst slack, 0.135 ns in run ``signoff-1.10``, so
0.39 ns, and its recovery stops at 0.44 ns. In run ``signoff-1.11`` the fill
took 0.155 ns from its worst slack, which kept +0.284 ns, and up to 0.320 ns
from one endpoint with slack to spare. A weak driver on a long wire
loses the most to the fill, so the ECO stage's slew bound keeps that cost at
about 0.17 to 0.36 ns (runs ``slew-bound-1.8`` and ``signoff-1.8``). The
power recovery never takes out a hold buffer, a clock network cell or a port
buffer, and never sizes a register. Every tree aims at 0.20 ns of slew at the slow corner, the inverter
tree of the narrow 140 MHz layout too since the power attempts of release
1.8 (floorplan guide, section Clock tree). ``make grade-signoff OUTLINE=tical GRADE=140`` (and
``OUTLINE=tical_narrow``, and ``GRADE=160``) judges one of them with its
sign-off configuration. The wide layouts are judged against their own
synthesis with no frozen table. Each narrow layout has a frozen check of its
ports, logic and pin order against the wide database of the same grade after
scan stitching, with the spare flip-flops excepted, because the groups are
added after the ECO stage (design review, PR-3). The changes of releases 1.1
and 1.3 are part of the synthesized RTL, so no spare is used.

Up to release 1.4 the floorplan step of the 140 MHz grade stopped unless the
synthesized cells filled 50% of the free area within one point (section RTL
freeze). That figure belongs to the netlist of the freeze. The netlists of
release 1.5 are not sized to it in either grade, so both flows print their
utilization in the fixed outline and do not hold it.

The 140 MHz layouts of releases 1.1 to 1.4 were made from those of release
1.0 by ECOs and are no longer built here. You rebuild them from their own
release commits (release notes).


Metal fill
~~~~~~~~~~

Fill is the last stage of every layout, after the ECO stage, the spare groups
and their ties (``make grade-fill``). It works on a copy of the spare-cell
stage's database and:

1. removes all fill in the database, because the router's fill command does
   not avoid fill already there;
2. fills Metal1 to Metal5 and TopMetal1 over the whole die with the rules of
   ``flow/fill_rules.json``;
3. deletes the Metal1 to Metal4 fill inside the keep-out grown by 1.0 um
   (MFil.d, the largest spacing of metal fill to other shapes), because the
   fill command ignores the keep-out's obstructions;
4. deletes every fill shape within its layer's spacing of the die edge, 1.0
   um on Metal1 to Metal5 and 4.9 um on TopMetal1 (TM1Fil.d);
5. writes the DEF and merges the GDS, then adds the Activ and GatPoly fill
   and the no-fill marks to the GDS alone (``scripts/fill_gds.py``).

===========  ===========================  ======================  ===================
layer        shapes, um                   spacing to other, um    spacing between, um
===========  ===========================  ======================  ===================
Metal1       5 x 2, 2 x 2, 1 x 1          0.6                     0.42
Metal2, 3    4, 3, 2 and 1 square         0.42                    0.42
Metal4       3, 2 and 1 square            0.7                     0.7
Metal5       3 and 1 square               1.0                     1.0
TopMetal1    5 square                     3.0                     4.5
Activ        3.4 square on a 5.0 pitch    outside cells, 1.5      1.6
GatPoly      5.0 x 1.4 across every       outside cells, 1.1      3.6
             other Activ square
===========  ===========================  ======================  ===================

Activ and GatPoly fill lies only outside every cell's extent, filler cells
and SRAMs included, and outside the keep-out grown by 1.5 and 1.1 um. The
marks are the kit's no-fill layers (datatype 23) of Activ and Metal1 to
Metal4 over the die less the keep-out, and of Metal5 and TopMetal1 over the
whole die. GatPoly is filled but not marked, because the kit allows no
GatPoly:nofill area over 400 x 400 um (GFil.i). TopMetal2 is the chip's
layer and carries nothing.

Every 800 um window rule and global maximum of the kit's density rules must
hold in each filled layout, and the global minimums (Activ 35%, GatPoly 15%,
Metal1 to Metal5 35%, TopMetal1 25%) are aimed at with a few points to spare
and reported otherwise. ``make density-report`` runs the kit's density deck
on each filled GDS, prints every rule with the block's figure and fails on a
window rule or a global maximum. Run again on its own result, the stage must
give the same fill (``make fill-repeat``).

Before it fills, the stage times the layout without fill as the ECO stage
does and keeps fill further back from the nets of the critical paths: every
net whose driver has a setup slack below the layout's worst slack without
fill plus 0.65 ns (0.3 ns of the budget below and 0.35 ns, the largest fill
cost seen on one path). ``FILL_KEEPBACK_SAME_LAYER`` and
``FILL_KEEPBACK_NEXT_LAYER`` in ``flow/fill.mk`` give, for each fill layer,
the distance kept from a critical wire on the same layer and on the layer
above or below. The fill of a layer may not fall more than 0.5 points below
release 1.7's global density, so only Metal1 keeps 0.6 um back from the
critical Metal2 wires and every other distance is 0 (run
``fill-keepback-1.8``). The selected nets, each with the layers on which the
fill is kept back, are written to ``fill_nets.txt`` in the layout's results
and handed off with the views.

The fill may take at most 0.05 ns from a layout's worst setup slack and at
most 0.10 ns from any endpoint whose slack with fill lies within 0.3 ns of
the worst (functional mode, slow corner). The fill analysis prints each
endpoint's cost in that window and fails above the budget (``make -f
scripts/fill_analysis.mk fill-cost``). In release 1.8 every layout misses it
(pending row ``fill-cost``).

The clock network's power with fill (typical corner, the workload's running
section) may not exceed the figure stated for each layout: release 1.6's
plus 0.1 mW in the 140 MHz layouts (4.851 and 4.196 mW), release 1.6's in
``tical_160`` (5.082 mW) and release 1.8's in ``tical_narrow_160`` (4.381
mW). The fill analysis fails above it (``make -f scripts/fill_analysis.mk
fill-clock``); ``tical_narrow_160`` misses it (pending row
``clock-tical_narrow_160``).

A metal-only change removes the fill, makes its change and runs the stage
again with ``FILL_NET_LIST`` set to the released ``fill_nets.txt`` with the
nets that it rewires added, each kept back only on the layers that the change
rewires. The stage then takes the list and does no timing, so the fill of the
layers that the change leaves alone stays as released.


Derived sizes
-------------

Fixed-point widths
~~~~~~~~~~~~~~~~~~

=======================  =======  ==============================================
value                    bits     reason
=======================  =======  ==============================================
stage data               16 + 16  every stage halves, so magnitudes stay below 2^15
twiddle                  16       ``round(32767 cos)``, no value of 32768
inverse DFT ``Z_c``      20 + 20  at most 8 x 46,341 x 1.0 < 2^19
alignment product        37       20-bit by 16-bit complex
``A_c``                  21 + 21  ``|A_c| < 1.42 |Z_c| <= 1.42 x 8 x 46,341 = 2^19``
accumulator              24 + 24  saturating; 12-bit samples keep ``|Z_c|``
                                  within 2^15 and ``|A_c|`` below 2^16, so
                                  2^6 blocks stay below 2^22
solver ``R'``, ``I'``    16       after the shift ``k``
solver ``M``, ``V``      19, 27   sums of eight ``R'``, times an 8-bit bin
solver ``NG``, ``DG``    43, 41   sums over the listed tones
solver ``NS``            50       sum over the listed tones
gain dividend            64       ``NG * 2^20`` is below 2^62 at 24 tones
skew dividend            72       ``NS * 5215 * 2^10`` is below 2^71 at 24 tones
skew divisor ``DS``      57       24 x (2^18 x 255)^2 < 2^57
=======================  =======  ==============================================

A real tone keeps ``|Z_c|`` near ``|Y_0|``, so in practice ``A_c`` stays
below 2^16, and 2^6 blocks fit the 24-bit accumulator with a factor of two in
hand. No input at the ports reaches the saturation, because ``|Z_c|`` stays within 2^15 for any 12-bit samples, so a unit testbench of the readout checks it.

Guard width
~~~~~~~~~~~

The guard ``D`` must cover the main lobe of the window, because a line closer
than its main lobe to the tone's own image set leaks into the read bins. For
a Hann window the main lobe is 2 bins wide on each side, and ``D`` = 4 keeps
every rejected leakage term below the window's side lobes at 4 bins, which
is the reset value. For a flat window, use ``D`` = 2, and for a 4-term
Blackman-Harris window, whose main lobe is 4 bins wide on each side, ``D`` = 8.

The offset guard ``G`` must reach further than ``D``, because every channel's
offset is read from bin 0 and its images, and the leakage of a strong line
adds to all of them alike. A Hann line of 1,500 LSB gives 6,000 in its bin,
and its side lobe at 6.5 bins puts about 7 into bin 0 from each of its two
conjugate lines, which is 1.8 LSB of offset. At 8 bins the side lobe is below
0.0005 and the error below 0.5 LSB, within the 1.0 LSB tolerance, so the
reset value of ``G`` is 8. A tone closer than ``G`` to a multiple of 64 then
stops offset measurement while it lasts.

Readout and solver budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==============  ======================================
item                   cycles          limit
=====================  ==============  ======================================
block                  2,376           2,380 between block starts
readout reads, 16      260             270 (stage 2 of the next block)
readout reads, 24      196             270 (alternate halves)
peak selection         at most 1,221   2,000 (stage 9 of the next block at 2,112)
zeroing, 24 tones      200             2,376
solver, 16 tones       at most 1,094   2,000
solver, 24 tones       at most 1,374   2,000
=====================  ==============  ======================================

The peak selection scans the 33 group candidates once for each candidate
that it takes in order, and compares each with at most 33 kept lines, so a
sequential design takes at most 33 x (33 + 4) = 1,221 cycles.


RTL freeze
----------

The RTL was frozen at commit ``2fe4609``. Two findings of the design review,
R3-2 and R3-3, then changed the peak search and the register file at commits
``bd51a2e`` and ``db4d658``, which name them. The outline follows the
scan-inserted netlist, so the frozen outline is that of ``db4d658``: 6,046
flip-flops and 724,307 um2 of standard cells in a die of 1,820.64 x
1,137.78 um (2.071 mm2, 1.600:1), where the cells fill 49.8% of the
1,455,883 um2 of free area (run ``signoff-final``). From then on the die,
the core margins (20.16 and 22.68 um) and the keep-out (364.32 x 287.28 um)
are settings of the flow, and synthesis is only checked against them. A
later RTL change needs a reason from a report, a review finding or a failing
test, and its commit names it.

Release 1.1 changes the register file after the freeze, for finding V11-1 of
the design review. The interface description of release 1.0 (section Window
loading) stated that a WINDOW_DATA_HIGH write after the 256th word replaced the
word at the pointer and was added to the window sum again, with WINDOW_VALID
still set. Every later spectrum then used the replaced word, every offset was
divided by a wrong sum, and nothing at the ports showed it. In release 1.1
such a write is refused and sets WINDOW_ERROR (section Averaging runs). The
layouts of release 1.1 are functional ECOs of those of release 1.0 (release
notes, section Release 1.1). The testbench run ``window`` covers it.

Release 1.3 changes the ring node after the freeze, for finding V13-1. Its
copy of the main reset fell two ``ring_clk`` edges after ``rst_n``, so a frame
for the node could be accepted while the main domain was already in reset
(section Clocks and resets). The copy's clear is now the AND of the ring
domain's reset and ``main_rst_n``. The layouts of release 1.3 make the same
change on a spare AND2 in the metal and via layers alone (release notes,
section Release 1.3). The testbench run ``resets`` covers it.

Release 1.5 changes four units after the freeze to lower their power, each for
a finding of the power breakdown of release 1.4 over the workload window (run
``power-baseline-1.4``), and with the function, every register seen at the
ports and the ring, and every cycle count unchanged. The block's testbench
passes on it unchanged, and each new gate has a unit testbench (section Clock
gating and scan).

==================  ==================================================  ==========================================
unit                change                                              finding
==================  ==================================================  ==========================================
``tical_regs``      gate ``u_stored_gate`` over every register that     155 registers hold on the free clock (1.06
                    loads only on an access, a window word or a         mW at 160 MHz)
                    counted event
``tical_coef_out``  gate ``u_clock_gate`` over ``coef_valid`` and       65 registers hold on the free clock (0.42
                    ``coef_data``, on a publish or a held word          mW)
``tical_fft``       gate ``u_port_gate`` over the window SRAM address,  the window address switches 7 bits a cycle
                    write data and capture read index                   for one access in nine
``tical_fft``       gate ``u_window_gate`` over the window words, open  54 registers load in every stage but only
                    only in stage 1                                     stage 1 reads them
``tical_fft``       gate ``u_stage_gate`` over the stage numbers in     24 registers that change once a stage
                    flight
``tical_capture``   gate ``u_write_gate`` over the bus register and     192 registers follow the sample bus
                    SRAM write words                                    through the 256 read cycles of stage 1
==================  ==================================================  ==========================================

The outline, die and pins stay those of the freeze, so the 1.5 netlists'
utilization in the fixed outline is reported and not held to the 50% of the
freeze.


Outline change
--------------

The east neighbour needs a strip of the block's width, so the block is
delivered in two outlines with the same netlist and ports. ``tical`` is the
wide outline above. ``tical_narrow`` moves the east edge in by 120.00 um, so
its die is 1,700.64 x 1,137.78 um, and the north, west and south pins keep
their coordinates while the east pins keep their order and heights.

The narrow layout is an ECO of the wide one. Its start is the scan-inserted
netlist of the wide flow, after the chains are stitched and before any
repair. Nothing is synthesized or stitched again, and no logic is rebuilt.
The narrow layout may add only the following to that netlist:

* buffers and inverter pairs, in repair and on ports,
* clock-tree buffers and clock gates' copies made by the tree,
* antenna diodes,
* tie cells,
* fill cells,
* other sizes of the same cells, as repair.

The sign-off configuration of the narrow outline holds its final layout to
the start with a frozen check of the ports, the logic and the pin order.

Spare cells
-----------

Every layout holds groups of spare cells, so that a logic change after the
base layers are on a mask set can be made in the metal and via layers alone
(design review, V12-1). The groups came with release 1.2. In release 1.5 each
layout's own flow plans and places them after its ECO stage, by the plan of
release 1.2 below, and no spare is used. The spares are the last change to the
base layers. They are added with every other cell locked and drive nothing, so
the function, the timing of every path, the clock tree and the scan chains
stay as they were before the spares.

Contents of a group
~~~~~~~~~~~~~~~~~~~

A group holds the cells that this design's logic is made of. Release 1.2
chose them from the wide layout of release 1.1, which has 49,697 placed logic
cells (every cell but fill, SRAMs aside), and from the cones that release 1.1
patched, which have 167. By kind, without the drive, they count as follows
(run ``spares-1.2``, plan of the wide outline).

=============  ======  =====  =====================================
kind           layout  patch  in a group
=============  ======  =====  =====================================
``inv``         8,403     44  ``sg13g2_inv_1``, ``sg13g2_inv_4``
``a22oi``       6,852     28  ``sg13g2_a22oi_1``
``sdfrbpq``     6,046      0  ``sg13g2_sdfrbpq_1``
``buf``         4,250     15  ``sg13g2_buf_1``, ``sg13g2_buf_4``
``o21ai``       3,715     16  ``sg13g2_o21ai_1``
``nand2``       3,711     13  ``sg13g2_nand2_1``
``nor2``        2,519     14  ``sg13g2_nor2_1``
``xnor2``       2,440      1  ``sg13g2_xnor2_1``
``a21oi``       2,286      8  ``sg13g2_a21oi_1``
``nor2b``       1,339      8  ``nor2`` with ``inv``
``nand2b``      1,300      3  ``nand2`` with ``inv``
``xor2``        1,116      2  ``sg13g2_xor2_1``
``or2``           638      2  ``sg13g2_or2_1``
``and2``          531      2  ``sg13g2_and2_1``
``mux2``            2      0  ``sg13g2_mux2_1``
=============  ======  =====  =====================================

The kinds of a group make up 85.5% of the placed logic cells and 86.8% of the
patched cones. The plan of each release 1.5 layout counts the same leading
kinds in nearly the same order (run ``signoff-1.5``). The rest (``nand2b``,
``nor2b``, ``a21o``, ``a221oi``, gates with three or four inputs) is built
from two spares. The flip-flop is the scan flip-flop with reset that every
register uses, so a change can add a register. The multiplexer is there for a
change that selects between two values, which otherwise takes three gates. The
drive-4 inverter and buffer drive the long wires of a change (see Reach
below).

The 15 cells of a group have 34 inputs. The kit's Liberty allows a fanout of
8, so five ``sg13g2_tielo`` cells hold them, with 7, 7, 7, 7 and 6 loads each.
Every input is held low, so that every spare is static. The flip-flop has its
clock low and RESET_B low, so it is held in reset with Q at 0, and its D, SCD
and SCE are low too. Every output is left unconnected. A group is therefore
20 cells of 246.72 um2, which leak 13.2 nW at the slow corner.

Every spare, tie and tie net carries the prefix ``spare_``: the cells of group
``NN`` are ``spare_gNN_`` followed by the cell name without ``sg13g2_``
(``spare_g07_nand2_1``), its ties are ``spare_gNN_tielo_0`` to ``_4`` and
their nets ``spare_gNN_tie_0`` to ``_4``. The sign-off's frozen table, the
own check and a later ECO find the spares by this prefix.

Places and reach
~~~~~~~~~~~~~~~~

The reach is the Manhattan distance from a logic cell's centre to the centre
of the nearest complete group, the mean place of its cells. A metal-only
change wires from the logic to a spare and back, so its wire is up to twice
the reach. At the slow corner, with the platform's signal wire of
2.07 ohm and 0.173 fF per um and one input of ``sg13g2_inv_1`` as the load,
that wire costs:

=====================  ==========  ===========  ===========
driver                 no wire     150 um       300 um
=====================  ==========  ===========  ===========
``sg13g2_inv_1``       65 ps       202 ps       328 ps
``sg13g2_inv_4``       47 ps       88 ps        137 ps
``sg13g2_buf_1``       125 ps      247 ps       373 ps
``sg13g2_buf_4``       159 ps      197 ps       243 ps
=====================  ==========  ===========  ===========

Of the 300 um figures, 17.8 ps lies in the wire itself and the rest in the
driver, so a change drives its long legs with the drive-4 cells. The reach is
150 um: at 300 um of wire a drive-4 cell then adds about 90 ps, a tenth of
the 0.899 ns of setup slack that the worst path of release 1.1 kept. A path
with less slack than that needs its spare nearer than the reach, and so does
any change near the worst path of ``tical_narrow``, which keeps +0.040 ns in
release 1.5.

The groups stand on a regular grid. Its rows are one pitch ``p`` apart, its
points two pitches apart within a row, and every other row is shifted by one
pitch, so that the diamonds of Manhattan radius ``p`` around the points tile
the plane. The plan takes the widest pitch at which every logic cell of the
layout after its ECO stage lies within 145 um of a grid point, which leaves
5 um of the reach for placing a group in the free sites around its point, and
tries each pitch at 16 origins a quarter pitch apart. A grid point over the
keep-out, an SRAM or its halo, in the channel east of the stage banks or
within 20 um of a gcell whose Metal2 the layout's own global route overfilled
moves to the nearest rows with room for a group within one pitch, or is
dropped. Room means one and a half times the group's width of free sites
within 40 um and three rows, and a gap for the flip-flop within 20 um and two
rows.

In run ``signoff-1.5`` the plans of the four layouts came out as follows.

=========================  =========  ================  =============  ====================
figure                     ``tical``  ``tical_narrow``  ``tical_160``  ``tical_narrow_160``
=========================  =========  ================  =============  ====================
pitch                      131 um     125 um            131 um         125 um
groups                     70         74                70             75
cells added                1,400      1,480             1,400          1,500
share of placed cells      2.9%       3.0%              2.8%           3.0%
worst reach to the grid    141.2 um   144.7 um          141.6 um       140.3 um
=========================  =========  ================  =============  ====================

The total lies at the top of the 1% to 3% that a block usually keeps for
spares. The reach sets it, together with the SRAMs, the keep-out and the
channels, which break the grid: pockets such as the capture channel, 90 um
of rows between two SRAMs, need groups of their own. The measured reach of
each layout, from the placed groups, is in the floorplan guide (section Spare
cells).

Using a spare
~~~~~~~~~~~~~

A metal-only change takes the spares of the nearest group, moves their
inputs from the tie nets to its own nets and connects their outputs. The
sign-off of such a change lists the spares that it used. A tie net that loses
all its loads stays as it is.

A group with a used spare is no longer complete, so the reach to the complete
groups grows around it. In release 1.3 one AND2 was used in each 140 MHz
layout, which took that reach to 242.9 um in the wide layout and 204.2 um in
the narrow one (run ``metal-1.3``). The own check prints this reach and the
reach to the nearest unused spare of each kind used, with the worst cell and
its place, and does not fail on them. The reach to the groups as placed, used
ones included, must stay within 150 um. A later change near a used group first
takes that group's unused spares. For a kind that is already used there, it
builds the gate from other spares of the group (an AND2 from the NAND2 and an
inverter) or wires to the nearest group that still holds that kind. That wire
can be up to twice the printed reach, so it is driven by a drive-4 spare, and
the change is timed again at both corners.

To use the spare flip-flop, connect its CLK to a leaf net of its domain's
clock tree near the group, one with fewer than eight sinks (the fanout
limit), and its RESET_B to the reset net of the neighbouring registers of
that domain. The new leaf load adds a few picoseconds of latency to that leaf,
so the change is timed again at both corners. Then join it to the nearest
chain of its domain (chains 0 to 6 for ``clk``, chain 7 for ``ring_clk``):
cut the chain between two neighbouring flip-flops, drive the spare's SCD from
the first one's Q and the second one's SCD from the spare's Q, and connect its
SCE to ``scan_en`` where the neighbours take it. The chain is then one
flip-flop longer. The scan-shift check reads each chain from the chain report
of the flow, so the change updates that report with the spare in its place,
and the check then shifts a pattern one cycle longer through that chain. A
spare flip-flop left out of the chains would be the only register without
scan, and its stuck-at faults would go untested. The new shift links are short
wires between neighbours, so their hold at the fast corner needs checking, and
a spare buffer of the same group can serve as hold delay.


Floorplan
---------

The floorplan is in :doc:`floorplan`, which derives the outline from the
synthesized area and places the SRAMs along the data flow, in both outlines.


Unit partition
--------------

Each unit is a module of its own file, and its name begins with ``tical_``.
Only the top module connects units. Every SRAM input comes straight from a
register of the unit that drives it, and every SRAM output is registered in the
unit that reads it, close to the SRAM. The SRAM wrappers are instantiated at
the top as ``u_cap_ram0``, ``u_cap_ram1``, ``u_win_ram``, ``u_stage_ram0`` to
``u_stage_ram3`` (memory ``m`` bank ``p`` is ``u_stage_ram(2m+p)``) and
``u_acc_ram``. The kit macro inside each wrapper is ``u_macro``.

===============  ========  ==============================================
unit             clock     job
===============  ========  ==============================================
capture          clk       input registers, snapshot into the capture SRAMs,
                           stage-1 read port
fft              clk       engine sequencer, window port, stage banks, twiddle
                           table, butterfly, stage-9 stream, spectrum reads
peak             clk       group candidates, tone list, offset flag
readout          clk       run sequencing, inverse DFT, alignment,
                           accumulation, accumulator SRAM port
solver           clk       least-squares fit, divider, result registers
coef_out         clk       coefficient port
regs             clk       register file, window loading, ring access
ring_node        ring_clk  frame parsing and forwarding, crossing to regs
===============  ========  ==============================================

Timing contracts between units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All signals are synchronous to ``clk`` and active high unless named ``_n``.
A read port that takes an index in cycle ``t`` returns its data, registered
inside the unit that owns the SRAM, in cycle ``t + 3``.

* capture to fft: ``snapshot_ready`` is high while a complete snapshot is held.
  A one-cycle ``capture_arm`` discards it and starts a new one. The bus cycle
  in which ``capture_arm`` is high is the first that can enter the new
  snapshot. The read port
  takes a butterfly index ``r`` (0 to 255) and returns samples ``r`` and
  ``r + 256``.
* fft to peak: ``stream_valid`` with ``stream_bin``, ``stream_re`` and
  ``stream_im`` carries ``X[0]`` to ``X[255]`` in order during stage 9.
  ``spectrum_done`` pulses once after the last result of stage 9 is written.
* readout to fft: the spectrum read port takes two bins in different banks and
  is used only in the 270 cycles after ``spectrum_done``, because stage 2 of
  the next block drives its first write at the bank pins in block cycle 272.
* readout to peak: ``survey`` pulses in the cycle after ``spectrum_done`` of
  a survey spectrum. The peak search drops ``list_valid``, selects from that
  spectrum's candidates, and raises ``list_valid`` with the new list within
  2,000 cycles. ``tone_bins`` holds slot ``s`` (1 to ``TONES``) in bits
  ``8s-1:8s-8``. ``offset_flag`` holds the flag of the last spectrum from the
  cycle after its ``spectrum_done`` until the next one.
* readout to solver: ``solve_start`` pulses when a run's sums are complete,
  and ``solve_skipped`` instead when ``coef_pending`` is high then. The solver
  raises ``solver_busy`` in the next cycle, keeps it high until the data of
  its last read have arrived, and owns the accumulator read port
  (``solver_acc_enable`` and ``solver_acc_address``, data in ``t + 3``) until
  it drops ``solver_busy``. ``offset_count`` holds the run's slot-0 block count
  from ``solve_start`` until the next survey, and ``tone_bins`` holds from
  ``solve_start`` until ``solver_busy`` falls.
* solver to coef_out: ``publish`` pulses in the last busy cycle of a solve,
  on the edge that loads the result registers and the two data flags, which do
  not change again until the next solve. ``solver_busy`` falls and
  ``coef_pending`` rises in the next cycle.
  ``results`` holds channel ``c`` in bits ``60c+59:60c`` in the layout of
  coefficient-word bits 59:0. ``coef_pending`` rises in the cycle after
  ``publish`` and falls when the last word is accepted.
* fft to readout and peak: ``spectrum_done`` comes at least two cycles after
  the last ``stream_valid`` and no later than cycle 2 of the next block.
* regs to ring_node: ``ring_request`` is a level from a ring-domain register,
  and ``ring_read``, ``ring_address`` and ``ring_write_data`` are held ring
  registers. The register file synchronizes the request with a ``tical_sync``,
  executes the access in the cycle after the synchronized request rises, loads
  ``ring_read_data`` in that cycle and raises ``ring_acknowledge`` with it. It
  drops the acknowledge when the synchronized request falls. The ring node
  synchronizes ``ring_acknowledge`` and ``main_rst_n`` with ``tical_sync``,
  and clears its copy of ``main_rst_n`` while ``main_rst_n`` is low.
* regs to fft: ``engine_enable`` is ``CTRL.RUN`` and ``WINDOW_VALID``.
* regs to readout: ``window_reload`` is high in the cycle in which an
  accepted WINDOW_ADDRESS write executes. The readout ends the run at the next
  edge, starts no survey or accumulation in that cycle, and leaves both SRAM
  ports idle from the cycle after.
* regs to fft: ``window_write`` pulses with address and data, accepted only
  while the engine is stopped, the solver is idle and WINDOW_VALID is clear.
