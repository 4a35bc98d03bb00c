Run nyquist-case-1.10
=====================

Commit ``f4ec02e`` reduces the peak search's bin-256 check to the logic that
decides. Bin 256 of a real input is real: stage 1 writes real values with
imaginary parts of 0, and every butterfly on the path to bins 0 and 256
multiplies by the twiddle factor 1 (cosine 32767, sine 0), whose rounding
keeps an imaginary part of 0 at 0. The check therefore compares ``|re|`` of
the first stage-9 butterfly's second output with ``16 * OFFSET_LIMIT`` in the
cycle that bin 0 streams. The imaginary input, the two absolute-value
registers, the comparison of the parts, the magnitude adders, the level
register and both valid registers of commit ``d071775`` are gone. The
specification's rule (bins 1 to 256, section Peak search) and the reference
model are unchanged.

The extra case ``nyquist`` moved from ``tests/extra/nyquist`` to
``tests/cases/nyquist``, a folder whose name no bench run uses.
``make extra-cases`` compares the committed case with what the generator
writes and runs it as the bench's run ``offset`` from a root of its own.

Results (working tree of ``f4ec02e``)
-------------------------------------

======================================  =========  ================================
RTL                                     tones      result
======================================  =========  ================================
``f4ec02e``                             16         PASS, 2,779 checks, 0 failures
``f4ec02e``                             24         PASS, 3,003 checks, 0 failures
release 1.8 (``c0088c1``)               16         FAIL, 2,779 checks, 13 failures
======================================  =========  ================================

Commands::

    bash scripts/extra_cases.sh build/extra
    EXTRA_RTL=<rtl folder of c0088c1> TONE_COUNTS=16 bash scripts/extra_cases.sh build/extra18

On release 1.8's RTL the failures are those of run ``nyquist-case-1.9``:
OFFSET_FLAG clear in the second run's STATUS reads, RESULT 0x03 in place of
0x02, and the second set's coefficient words off by about 484 LSB::

    [122043.3 ns] FAIL frame read 0d at edge 6102: read of 02 accepted at edge 6094 returned 47, expected 87 under mask b7
    [159813.5 ns] FAIL coefficient word 01d7690009d00000, expected 0ff2f80009d00000 from the model (offset 120681/-3336 gain 157/157 skew 0/0)
    extra_cases: nyquist as run offset at 16 tones: FAIL

Model test
----------

``test_bin_256_is_real`` runs the model's 512-point FFT on 46 real inputs
(random full-scale samples, the rails, an alternating input and four blocks
with tones at bins 256 and 255 and channel offsets) through four windows
(flat, Hann, Blackman-Harris and a random one) and asserts that bins 0 and
256 have imaginary parts of exactly 0. It passes; with the sine of twiddle 0
set to 100 in place of 0 it fails (AssertionError). A sine of 1 still rounds
to 0 on that path, so the smaller fault was not caught; the test checks the
arithmetic of the path, not every coefficient.
