Run twiddle-case
================

The fault: the sine of the FFT twiddle table's entry 9 one LSB high (3613
in place of ``round(32767 sin(2 pi 9 / 512))`` = 3612, specification,
section FFT). The entry is read at addresses 9 and 247 as it stands and at
119 and 137 with its halves swapped, all four by stage 9 alone, whose
butterfly at address ``t`` writes bins ``t`` and ``t + 256``. Its error
moves those bins' rounding by at most ``b / 65536``, ``b`` being the
butterfly's second input.

The RTL is unchanged. The faulty RTL is a copy of ``rtl/`` with that one
line changed (``{15'd32567, 15'd3613},`` in ``tical_fft_twiddle.sv``).

Bench runs on the fault (commit ``a0ed28d``)
--------------------------------------------

All twelve runs of the bench at 16 tones and the 7.142 ns period pass on the
faulty RTL, as on the RTL (``bash tools/simulate.sh build/sim_mutant ROOT``
with the faulty copy as ``ROOT/rtl``): workload 12,737 checks, ring 4,214,
resets 11,407, drift 5,398, rank 4,731, images 4,618, guard 6,280, skip
14,486, offset 5,996, nodata 5,395, window 25,818, gaps 5,770, 0 failures.
None of their runs tracks a tone whose group (bins ``k + 64m``) holds bin 9,
119, 137 or 247.

Extra case ``twiddle`` (commit ``a0ed28d``)
-------------------------------------------

A 1,950 LSB tone at bin 9, then at 119, 137 and 247, nine blocks (three
runs) each, channel offsets, gains and skews of mismatch draw 23, flat
window, AVERAGE 1; run as the bench's run ``images``. The generator's model
checks at 16 tones:

====================================================  ===========================
table change (model)                                  coefficient sets changed
====================================================  ===========================
sine of entry 9 one high at address 9 alone           2, in the tone-9 runs
... at address 119 alone                              3, in the tone-119 runs
... at address 137 alone                              2, in the tone-137 runs
... at address 247 alone                              2, in the tone-247 runs
sine of entry 9 +1 / -1, all four addresses           9 / 6 of 12
cosine of entry 9 +1 / -1, all four addresses         9 / 9 of 12
====================================================  ===========================

At 24 tones the four whole-entry changes alter 5, 4, 5 and 5 of 12 sets.
``python3 tests/gen_cases.py --tones N --case twiddle --out DIR`` exits 0
for every ``N`` from 8 to 24, so all of the generator's checks hold at each
tone count.

============  =====  ===================================================
RTL           tones  result (``scripts/extra_cases.sh``)
============  =====  ===================================================
``rtl/``      16     PASS, 7,139 checks, 0 failures
``rtl/``      24     PASS, 8,483 checks, 0 failures
fault         16     FAIL, 7,139 checks, 72 failures (9 sets x 8 words)
fault         24     FAIL, 8,483 checks, 40 failures (5 sets x 8 words)
============  =====  ===================================================

The failure counts equal the model's changed sets. First failures::

    [104970.0 ns] FAIL coefficient word 0ff65800f05fff9d, expected 0ff65800f17fff89 from the model (offset -2472/-2472 gain 3845/3863 skew -99/-119)
    [159477.8 ns] FAIL coefficient word 0ff64800ffcfff89, expected 0ff64800fadfff61 from the model (offset -2488/-2488 gain 4092/4013 skew -119/-159)

(16 and 24 tones). ``nyquist``, which the same script runs under ``offset``
in the same simulation, is also reported FAIL on the fault, because the
script takes the simulation's one count for all its runs; the ``offset``
log itself ends in ``BENCH PASS``.

Commands::

    make extra-cases
    EXTRA_RTL=<faulty copy of rtl> bash scripts/extra_cases.sh build/extra_mutant

Run twiddle-faults (commit ``a0ed28d``)
---------------------------------------

``python3 -O tests/twiddle_faults.py -j 14``, 2 min 48 s (33 min 47 s of
CPU): each half of each first-octant entry (0 to 64) one LSB high and one
low, folded to all 256 addresses, every case written again with the model
and compared with the correct table's data. 258 faults (the cosine of entry
0 cannot be one higher nor the sine of entry 0 one lower in the 15-bit
halves).

- 108 faults change some case's data; 150 change none, so the bench cannot
  show them.
- Faults seen per case: drift 25, gaps 65, guard 24, images 19, nodata 30,
  offset 28, rank 24, skip 20, window 31, workload 41, nyquist 26,
  twiddle 30. Seen by that case alone: gaps 26, twiddle 14 (entry 9's four
  and ten of entries 16, 18, 36 and 56), workload 6, nodata 4, nyquist 3,
  drift 2, offset 1.
- Entries with all four faults unseen (33): 1, 2, 3, 5, 7, 10, 11, 14, 15,
  17, 19, 22, 23, 25, 27, 30, 33, 35, 38, 39, 41, 43, 45, 46, 47, 49, 50,
  51, 53, 55, 59, 60, 63. Unseen in part (18 faults): 4 sine -1; 8 sine
  -1; 21 cosine -1; 28 cosine +1 and -1, sine +1; 31 cosine -1, sine +1;
  34 cosine +1 and -1, sine -1; 37 sine +1; 57 cosine +1, sine -1; 58
  cosine -1; 61 cosine +1; 62 cosine -1, sine +1.

These are listed, not tested: a case for one entry needs a full-scale tone
at one of its four addresses for about nine blocks, and the bench takes at
most 40 blocks a run.
