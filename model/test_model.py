"""Reference model self-tests"""

import os
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios
import tical_model as model

# Per-component error of the fixed-point FFT against the scaled float DFT,
# measured at 1.65 LSB over random full-scale inputs.
FFT_TOLERANCE = 3.0


def progress(text):
    print(text, flush=True)


def empty_spectrum():
    return [(0, 0)] * 512


def spectrum_with(levels):
    spectrum = empty_spectrum()
    for b, level in levels.items():
        spectrum[b] = (level, 0)
    return spectrum


# FFT

@pytest.mark.parametrize("window_name", ["flat", "hann", "blackman-harris"])
def test_fft_matches_float_dft(window_name):
    window = {
        "flat": model.flat_window,
        "hann": model.hann_window,
        "blackman-harris": model.blackman_harris_window,
    }[window_name]()
    full = numpy.array(window + window[::-1]) / 65536
    generator = numpy.random.default_rng(11)
    worst = 0.0
    for trial in range(8):
        samples = generator.integers(-2048, 2048, 512)
        reference = numpy.fft.fft(samples * full) / 32
        result = model.fft512([int(x) for x in samples], window)
        error = numpy.array([complex(re, im) for re, im in result]) - reference
        worst = max(worst, numpy.abs(error.real).max(), numpy.abs(error.imag).max())
    progress(f"fft {window_name}: worst component error {worst:.2f} LSB")
    assert worst <= FFT_TOLERANCE


def test_fft_full_scale_sine():
    samples = [round(2047 * numpy.cos(2 * numpy.pi * 37 * n / 512)) for n in range(512)]
    spectrum = model.fft512(samples, model.flat_window())
    assert abs(spectrum[37][0] - 16376) <= 2
    assert abs(spectrum[37][1]) <= 2


def test_fft_negative_full_scale_stays_in_range():
    spectrum = model.fft512([-2048] * 512, model.flat_window())
    assert -32768 <= spectrum[0][0] <= -32766
    assert all(re == 0 and im == 0 for re, im in spectrum[1:])


def test_twiddles_follow_octant_symmetry():
    for t in range(256):
        built = model.octant_twiddle(t, model.TWIDDLE_COS, model.TWIDDLE_SIN)
        assert built == (model.TWIDDLE_COS[t], model.TWIDDLE_SIN[t])
    assert max(model.TWIDDLE_COS) == 32767
    assert model.TWIDDLE_SIN[128] == 32767


# Capture memories

def test_capture_packing_round_trip():
    generator = numpy.random.default_rng(3)
    samples = [int(x) for x in generator.integers(-2048, 2048, 512)]
    memories = model.capture_memories(samples)
    for r in range(256):
        assert model.capture_read(memories, r) == (samples[r], samples[r + 256])
    for word in memories[0] + memories[1]:
        assert word >> 48 == 0


def test_capture_pairs_in_different_memories():
    for n in range(256):
        q = n >> 2
        bank = (q & 1) ^ ((q >> 6) & 1)
        partner = (q + 64) & 1 ^ (((q + 64) >> 6) & 1)
        assert bank != partner
    for cycle in range(64):
        banks = [((2 * cycle + j) & 1) ^ (((2 * cycle + j) >> 6) & 1) for j in range(2)]
        addresses = [((2 * cycle + j) >> 1) & 63 for j in range(2)]
        assert banks[0] != banks[1]
        assert addresses[0] == addresses[1]


# Peak search

def test_magnitude_estimate():
    assert model.magnitude(3, -4) == 5
    assert model.magnitude(-32768, -32768) == 49152
    assert model.magnitude(0, 0) == 0


def test_images_fall_into_one_group():
    spectrum = spectrum_with({10: 1000, 54: 500, 118: 400, 182: 300, 246: 200})
    bins, flag = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [10, 0, 0, 0]
    assert not flag


def test_group_tie_keeps_smaller_bin():
    spectrum = spectrum_with({54: 1000, 74: 1000})
    bins, _ = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [54, 0, 0, 0]


def test_order_and_key_tie():
    spectrum = spectrum_with({20: 900, 13: 900, 40: 1200})
    bins, _ = model.peak_search(spectrum, guard=2, floor=1, offset_limit=16, tones=4)
    assert bins == [40, 13, 20, 0]


def test_floor_boundary():
    spectrum = spectrum_with({20: 383, 13: 384})
    bins, _ = model.peak_search(spectrum, guard=4, floor=3, offset_limit=16, tones=4)
    assert bins == [13, 0, 0, 0]


def test_half_guard_rule():
    spectrum = spectrum_with({34: 5000, 29: 4000, 98: 3000, 41: 2000})
    bins, _ = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [29, 41, 0, 0]


def test_pair_rule_drops_both_tones():
    spectrum = spectrum_with({20: 5000, 110: 4000, 13: 2000, 21: 2500})
    bins, _ = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [13, 0, 0, 0]


def test_tone_count_limit():
    levels = {b: 10000 - 100 * b for b in (3, 5, 7, 9, 11, 13)}
    bins, _ = model.peak_search(spectrum_with(levels), guard=0, floor=1,
                                offset_limit=16, tones=3)
    assert bins == [3, 5, 7]


def test_local_peaks_choose_candidates():
    spectrum = spectrum_with({20: 8000, 21: 7000, 22: 1500, 106: 1100})
    bins, _ = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [0, 0, 0, 0]

    spectrum = spectrum_with({20: 8000, 22: 1500, 106: 1100})
    bins, _ = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [20, 0, 0, 0]


def test_local_peak_edges_and_ties():
    spectrum = spectrum_with({1: 3000, 2: 2000, 254: 2400, 255: 3100,
                              12: 3500, 140: 3500, 141: 3500})
    candidates = model.group_candidates(spectrum)
    assert candidates[1] == (255, 3100)
    assert candidates[2] == (62, 0)
    assert candidates[12] == (12, 3500)
    assert candidates[13] == (141, 3500)

    spectrum = spectrum_with({b: 700 for b in range(256)})
    candidates = model.group_candidates(spectrum)
    assert sorted(candidates) == list(range(33))
    assert all(b == key or (key == 0 and b == 64) for key, (b, _) in candidates.items())

    spectrum = spectrum_with({0: 600, 1: 500})
    assert model.group_candidates(spectrum)[1] == (63, 0)


def test_offset_flag():
    def flag_for(levels, offset_guard=8):
        return model.peak_search(spectrum_with(levels), guard=4, floor=1,
                                 offset_limit=10, tones=4, offset_guard=offset_guard)[1]

    assert flag_for({72: 161})
    assert not flag_for({72: 160})
    assert not flag_for({73: 5000})
    assert flag_for({128: 200})
    assert not flag_for({0: 30000})
    assert flag_for({58: 5000})
    assert not flag_for({58: 5000}, offset_guard=4)
    assert flag_for({68: 161}, offset_guard=4)
    assert not flag_for({69: 5000}, offset_guard=4)
    assert flag_for({191: 161}, offset_guard=31)


# Readout

def test_inverse_dft_sum_identity():
    generator = numpy.random.default_rng(5)
    for trial in range(50):
        spectrum = [tuple(int(v) for v in generator.integers(-32768, 32768, 2))
                    for _ in range(512)]
        tone_bin = int(generator.integers(0, 256))
        images = model.group_images(spectrum, tone_bin)
        amplitudes = model.inverse_dft(images)
        total_re = sum(re for re, _ in amplitudes)
        total_im = sum(im for _, im in amplitudes)
        assert -4 <= total_re - 8 * images[0][0] < 4
        assert -4 <= total_im - 8 * images[0][1] < 4


def test_inverse_dft_matches_float():
    generator = numpy.random.default_rng(6)
    images = [tuple(int(v) for v in generator.integers(-20000, 20000, 2)) for _ in range(8)]
    values = numpy.array([complex(*y) for y in images])
    for c, (re, im) in enumerate(model.inverse_dft(images)):
        expected = sum(values[m] * numpy.exp(2j * numpy.pi * c * m / 8) for m in range(8))
        assert abs(re - expected.real) <= 1.5
        assert abs(im - expected.imag) <= 1.5


def test_alignment_removes_tone_phase():
    for angle in numpy.linspace(0, 2 * numpy.pi, 13):
        tone = (int(round(6000 * numpy.cos(angle))), int(round(6000 * numpy.sin(angle))))
        aligned = model.align([tone] * 8, tone)
        for re, im in aligned:
            assert 0.5 * 6000 <= re <= 1.42 * 6000
            assert abs(im) <= 1


def test_skip_fraction():
    spectrum = spectrum_with({20: 10000, 84: 625})
    _, skipped = model.readout_group(spectrum, 20, 16)
    assert not skipped
    spectrum = spectrum_with({20: 10000, 84: 626})
    _, skipped = model.readout_group(spectrum, 20, 16)
    assert skipped


# Solver and words

def test_divide_saturates_and_keeps_sign():
    assert model.divide(7, 2) == 3
    assert model.divide(-7, 2) == -3
    assert model.divide(1 << 40, 1) == (1 << 19) - 1
    assert model.divide(-(1 << 40), 1) == -((1 << 19) - 1)


def test_coefficient_word_layout():
    results = [(c - 4, -c, 3 * c) for c in range(8)]
    words = model.coefficient_words(results)
    for c, word in enumerate(words):
        fields = model.decode_word(word)
        assert fields["channel"] == c
        assert fields["last"] == (1 if c == 7 else 0)
        assert (fields["offset"], fields["gain"], fields["skew"]) == results[c]
    assert words[1] == (1 << 61) | (0xFFFFD << 40) | (0xFFFFF << 20) | 3


def test_solver_without_data_repeats_last_values():
    sums = [[(0, 0)] * 8 for _ in range(17)]
    last = [(c, 2 * c, 3 * c) for c in range(8)]
    results, kept = model.solve(sums, [0] * 16, 0, 256 * 65535, last)
    assert results == last
    assert kept == last


def test_solver_scale_shift_and_gain():
    sums = [[(0, 0)] * 8 for _ in range(17)]
    sums[1] = [(4_000_000 * (1 + (c - 3.5) / 1000), 0) for c in range(8)]
    sums[1] = [(int(re), 0) for re, _ in sums[1]]
    bins = [37] + [0] * 15
    results, _ = model.solve(sums, bins, 0, 0)
    for c, (_, gain, skew) in enumerate(results):
        assert abs(gain / 2 ** 20 - (c - 3.5) / 1000) < 2e-5
        assert skew == 0


def test_accumulator_saturates():
    tical = model.Tical()
    tical.sums[1] = [((1 << 23) - 10, -(1 << 23) + 10)] * 8
    tical.add(1, [(100, -100)] * 8)
    assert tical.sums[1][0] == ((1 << 23) - 1, -(1 << 23))


def test_accumulator_rails_per_component():
    high = (1 << 23) - 1
    low = -(1 << 23)
    tical = model.Tical()

    # Reach both rails exactly, then pass them
    tical.sums[2] = [(high - 5, low + 5)] * 8
    tical.add(2, [(5, -5)] * 8)
    assert tical.sums[2] == [(high, low)] * 8
    tical.add(2, [(1, -1)] * 8)
    assert tical.sums[2] == [(high, low)] * 8

    # Clip one component and channel, leave the others
    tical.sums[3] = [(high - 3, -(1 << 20))] * 8
    tical.add(3, [((1 << 20) - 1, -(1 << 20))] + [(3, 0)] * 7)
    assert tical.sums[3] == [(high, -(1 << 21))] + [(high, -(1 << 20))] * 7

    # Leave the rail on the next opposite amplitude
    tical.add(3, [(-7, 0)] * 8)
    assert tical.sums[3][0] == (high - 7, -(1 << 21))
    progress("accumulator words clip at 2^23 - 1 and -2^23, each component alone")


def test_full_scale_runs_stay_below_saturation():
    # A square wave at bin 16 gives the largest tone amplitude, because each
    # channel sees it at only four phases. SKIP_FRACTION 255 keeps its odd
    # harmonics, which lie on the group's other bins, from skipping the group.
    square = [2047 if numpy.cos(2 * numpy.pi * 16 * n / 512 + numpy.pi / 4) >= 0 else -2048
              for n in range(512)]
    inputs = {
        "constant -2048": ([-2048] * 512, 0),
        "square wave at bin 16": (square, 16),
    }
    for name, (samples, tone_bin) in inputs.items():
        tical = model.Tical(average=6, skip_fraction=255, window=model.flat_window())
        record = tical.process([samples] * 65)[-1]["solve"]
        assert record["count0"] == 64
        assert record["bins"][0] == tone_bin
        largest = max(max(abs(re), abs(im)) for slot in record["accumulators"] for re, im in slot)
        progress(f"{name}: largest sum {largest:,} after 64 blocks, limit {(1 << 23) - 1:,}")
        assert largest < 1 << 22


# Window loading

def test_window_valid_after_the_256th_word():
    window = model.hann_window()
    loader = model.WindowLoader()
    loader.write_address(0x80)
    for index in range(255):
        assert loader.write_word(window[(0x80 + index) % 256])
    assert not loader.valid
    assert loader.write_word(window[0x7F])
    assert loader.valid and not loader.error
    assert loader.words == window
    assert loader.sum == sum(window)
    assert loader.pointer == 0x80


def test_window_words_past_the_256th_are_refused():
    window = model.hann_window()
    loader = model.WindowLoader()
    loader.load(window, start=0x80)

    # Refuse one word and a burst
    assert not loader.write_word(window[0x80])
    for word in (0xFFFF, 0x0000, 0x8001, 0x00FF):
        assert not loader.write_word(word)
    assert loader.valid and loader.error
    assert loader.words == window
    assert loader.sum == sum(window)
    assert (loader.pointer, loader.count) == (0x80, 256)
    progress("words past the 256th refused: pointer, count, words and sum unchanged")

    # Compare the results with those of the window alone
    snapshots = snapshots_for(3, [(13.3, 1500)])
    loaded = model.Tical(average=1, window=loader.words, window_sum=loader.sum)
    alone = model.Tical(average=1, window=window)
    record = scenarios.solves(loaded.process(snapshots))[0]
    assert record["words"] == scenarios.solves(alone.process(snapshots))[0]["words"]

    # Show that a word added to the sum twice moves the offsets
    doubled = model.Tical(average=1, window=window, window_sum=sum(window) + window[0x80])
    moved = scenarios.solves(doubled.process(snapshots))[0]
    assert [r[1:] for r in moved["results"]] == [r[1:] for r in record["results"]]
    assert [r[0] for r in moved["results"]] != [r[0] for r in record["results"]]

    # Start a new load with WINDOW_ADDRESS
    assert loader.write_address(0x00)
    assert not loader.valid and not loader.error and loader.sum == 0
    loader.load(model.blackman_harris_window())
    assert loader.valid and not loader.error
    assert loader.sum == sum(model.blackman_harris_window())


def test_window_writes_refused_while_the_engine_works():
    window = model.hann_window()
    loader = model.WindowLoader()
    loader.load(window)
    assert not loader.write_address(0x40, idle=False)
    assert loader.error and loader.valid and loader.pointer == 0
    assert loader.write_address(0x40)
    assert not loader.error
    assert loader.write_word(0x1234)
    assert not loader.write_word(0x5678, idle=False)
    assert loader.error and not loader.valid
    assert (loader.pointer, loader.count, loader.sum) == (0x41, 1, 0x1234)
    assert loader.words[0x40] == 0x1234


# Run sequencing

def snapshots_for(blocks, tones, seed=0):
    return model.make_snapshots(blocks, [(b, a, 0.4) for b, a in tones],
                                *scenarios.draw_mismatch(seed), noise=1.0, seed=seed)


def test_runs_follow_back_to_back():
    tical = model.Tical(average=1, window=model.hann_window())
    events = tical.process(snapshots_for(9, [(13.3, 1500)]))
    roles = [event["role"] for event in events]
    assert roles == ["survey", "accumulate", "accumulate"] * 3
    assert [event["solve"] is not None for event in events] == [False, False, True] * 3
    progress("runs of 1 + 2 blocks follow each other")


def test_busy_port_skips_solve_and_next_run_starts_from_zero():
    snapshots = snapshots_for(9, [(13.3, 1500)])
    tical = model.Tical(average=1, window=model.hann_window())
    events = tical.process(snapshots, busy_runs={1})
    records = scenarios.solves(events)
    assert [record["status"] for record in records] == ["solved", "skipped", "solved"]
    assert records[1]["skipped_solves"] == 1
    assert tical.last == records[2]["results"]

    fresh = model.Tical(average=1, window=model.hann_window())
    alone = scenarios.solves(fresh.process(snapshots[6:9]))[0]
    assert alone["accumulators"] == records[2]["accumulators"]


def test_accumulate_cleared_lets_run_finish():
    tical = model.Tical(average=1, window=model.hann_window(),
                        accumulate=lambda block: block < 1)
    events = tical.process(snapshots_for(6, [(13.3, 1500)]))
    assert [event["role"] for event in events] == ["survey", "accumulate", "accumulate",
                                                  "idle", "idle", "idle"]
    assert events[2]["solve"]["status"] == "solved"


def test_alternate_halves_above_sixteen_tones():
    snapshots = snapshots_for(3, [(13.3, 1500)])
    tical = model.Tical(tones=24, average=0, window=model.hann_window())
    assert tical.half_slots(0) == list(range(1, 13))
    assert tical.half_slots(1) == list(range(13, 25))
    events = tical.process(snapshots)
    record = events[2]["solve"]
    assert record["count0"] == 2
    spectrum = model.fft512(snapshots[1], tical.window)
    expected, _ = model.readout_group(spectrum, 13, tical.skip_fraction)
    assert record["accumulators"][1] == expected
    progress("slot 1 holds only the first accumulated block at 24 tones")


def test_eight_tones():
    tical = model.Tical(tones=8, average=0, window=model.hann_window())
    events = tical.process(snapshots_for(2, [(13.3, 1500)]))
    assert len(events[0]["tone_list"]) == 8
    assert events[1]["solve"]["tone_data"]


# Design-review cases
#
# Tolerances hold for 8 accumulated blocks, tones of 800 LSB or more, 1 LSB rms
# noise, offsets up to 30 LSB, gain errors up to 1% and skews up to 0.01 sample
# periods. Over 30 mismatch draws the worst errors were 0.77 LSB, 6.1e-4 and
# 0.068/b sample periods (measure_accuracy.py).

OFFSET_TOLERANCE = 1.0
GAIN_TOLERANCE = 1e-3
SKEW_TOLERANCE_BINS = 0.1

SEEDS = [0, 1]


def listed(bins):
    return [b for b in bins if b]


def assert_estimates(record, mismatch, tone_bin, offsets=True, tones=True):
    offset_error, gain_error, skew_error = scenarios.estimate_errors(
        record["results"], *mismatch)
    progress(f"  errors: offset {offset_error:.3f} LSB, gain {gain_error:.2e},"
             f" skew {skew_error:.2e} periods")
    if offsets:
        assert record["offset_data"]
        assert offset_error <= OFFSET_TOLERANCE
    if tones:
        assert record["tone_data"]
        assert gain_error <= GAIN_TOLERANCE
        assert skew_error <= SKEW_TOLERANCE_BINS / tone_bin


@pytest.mark.parametrize("seed", SEEDS)
@pytest.mark.parametrize("tone_bin", [37, 37.3])
def test_dr1_aligned_sums_do_not_cancel(tone_bin, seed):
    progress(f"DR-1 tone at {tone_bin}, seed {seed}")
    tical, events = scenarios.case_dr1(seed, tone_bin)
    record = scenarios.solves(events)[-1]
    assert listed(record["bins"]) == [37]
    assert_estimates(record, scenarios.draw_mismatch(seed), 37)

    # Show that a plain sum of the tone bin cancels at bin 37
    if tone_bin == 37:
        snapshots = model.make_snapshots(8, [(37, 1500, 0.0)])
        bins = [model.fft512(x, tical.window)[37] for x in snapshots]
        total = abs(complex(sum(re for re, _ in bins), sum(im for _, im in bins)))
        assert total < 0.01 * sum(abs(complex(*y)) for y in bins)


@pytest.mark.parametrize("seed", SEEDS)
def test_dr2_list_latched_through_rank_swaps(seed):
    progress(f"DR-2 equal tones at 20.3 and 52.3 with wander, seed {seed}")
    tical, events = scenarios.case_dr2(seed)
    record = scenarios.solves(events)[-1]
    leaders = {event["peak_bins"][0] for event in events}
    assert leaders == {20, 52}
    assert all(event["tone_list"] == events[0]["peak_bins"] for event in events)
    assert sorted(listed(record["bins"])) == [20, 52]
    assert_estimates(record, scenarios.draw_mismatch(seed), 52)


@pytest.mark.parametrize("seed", SEEDS)
def test_dr3_one_group_per_tone(seed):
    progress(f"DR-3 tone at 10, seed {seed}")
    tical, events = scenarios.case_dr3(seed)
    record = scenarios.solves(events)[-1]
    assert listed(record["bins"]) == [10]
    assert_estimates(record, scenarios.draw_mismatch(seed), 10)


@pytest.mark.parametrize("seed", SEEDS)
def test_dr4_tone_near_multiple_of_32_rejected(seed):
    progress(f"DR-4 tones at 32.457 and 13.3, seed {seed}")
    tical, events = scenarios.case_dr4_half_guard(seed)
    record = scenarios.solves(events)[-1]
    assert listed(record["bins"]) == [13]
    assert_estimates(record, scenarios.draw_mismatch(seed), 13)


@pytest.mark.parametrize("seed", SEEDS)
def test_dr4_pair_rejected(seed):
    progress(f"DR-4 tones at 20.3 and 110.3 beside 13.3, seed {seed}")
    tical, events = scenarios.case_dr4_pair(seed)
    record = scenarios.solves(events)[-1]
    assert listed(record["bins"]) == [13]
    assert_estimates(record, scenarios.draw_mismatch(seed), 13)


def test_dr4_pair_alone_gives_no_tone_data():
    progress("DR-4 tones at 20.3 and 110.3 alone")
    tical, events = scenarios.run_case([(20.3, 1000), (110.3, 1000)], seed=0)
    record = scenarios.solves(events)[-1]
    assert listed(record["bins"]) == []
    assert not record["tone_data"]
    assert all(gain == 0 and skew == 0 for _, gain, skew in record["results"])
    assert_estimates(record, scenarios.draw_mismatch(0), 20, tones=False)


@pytest.mark.parametrize("seed", SEEDS)
def test_dr4_offset_line_skips_offset_group(seed):
    progress(f"DR-4 tones at 64.457 and 13.3, seed {seed}")
    tical, events = scenarios.case_dr4_offset_line(seed)
    record = scenarios.solves(events)[-1]
    assert all(event["offset_flag"] for event in events)
    assert record["count0"] == 0
    assert not record["offset_data"]
    assert all(offset == 0 for offset, _, _ in record["results"])
    assert listed(record["bins"]) == [13]
    assert_estimates(record, scenarios.draw_mismatch(seed), 13, offsets=False)


def test_dr4_two_tones_in_one_group():
    progress("DR-4 tones at 10 and 74")
    tical, events = scenarios.case_dr4_one_group(0)
    record = scenarios.solves(events)[-1]
    assert listed(record["bins"]) == [10]
    accumulated = [event for event in events if event["role"] == "accumulate"]
    assert all(1 in event["skipped_groups"] for event in accumulated)
    assert not record["tone_data"]


def test_tone_at_64_raises_offset_flag():
    progress("tone at bin 64 with D 4")
    tical, events = scenarios.case_tone_at_64(0)
    record = scenarios.solves(events)[-1]
    assert all(event["offset_flag"] for event in events)
    assert record["count0"] == 0
    assert listed(record["bins"]) == [13]


# Bin 256 leaves the peak search's stream but is read by the offset group
def test_tone_at_256_raises_offset_flag():
    progress("tone at bin 256 with a flat window")
    assert model.offset_flag(spectrum_with({256: 161}), offset_guard=0, offset_limit=10)
    assert not model.offset_flag(spectrum_with({256: 160}), offset_guard=0, offset_limit=10)

    # Keep the window flat, since a Hann window leaks the tone into bin 255
    window = model.flat_window()
    snapshots = model.make_snapshots(3, [(37, 800, 0.4), (256, 600, 0.9)], noise=0.5, seed=5)
    for samples in snapshots:
        spectrum = model.fft512(samples, window)
        spectrum[256] = (0, 0)
        assert not model.offset_flag(spectrum, offset_guard=8, offset_limit=16)

    tical = model.Tical(average=1, guard=2, window=window)
    events = tical.process(snapshots)
    record = scenarios.solves(events)[-1]
    assert all(event["offset_flag"] for event in events)
    assert record["count0"] == 0
    assert not record["offset_data"]
    assert listed(record["bins"]) == [37]


def test_last_valid_values_are_sent():
    progress("clean run, tone at 67 with D 4, input below the floor, weak tone at 67")
    tical, events, mismatch = scenarios.case_last_valid(3)
    clean, offset_line, quiet, weak = scenarios.solves(events)
    assert_estimates(clean, mismatch, 13)

    assert listed(offset_line["bins"]) == [67]
    assert not offset_line["offset_data"]
    assert [r[0] for r in offset_line["results"]] == [r[0] for r in clean["results"]]
    assert_estimates(offset_line, mismatch, 67, offsets=False)

    assert listed(quiet["bins"]) == []
    assert not quiet["tone_data"]
    assert [r[1:] for r in quiet["results"]] == [r[1:] for r in offset_line["results"]]
    assert_estimates(quiet, mismatch, 1, tones=False)

    # Check a run in which no result has data
    assert listed(weak["bins"]) == []
    assert weak["count0"] == 0
    assert not weak["offset_data"] and not weak["tone_data"]
    assert weak["results"] == quiet["results"]


def test_hann_offset_uses_window_sum():
    progress("Hann window with 20 LSB offsets")
    tical, events = scenarios.case_hann_offset(0)
    record = scenarios.solves(events)[-1]
    for offset, _, _ in record["results"]:
        assert abs(offset / 256 - 20) <= OFFSET_TOLERANCE


@pytest.mark.parametrize("seed", SEEDS)
def test_r3_skirt_does_not_hide_tone(seed):
    progress(f"R3-2 Hann tones at 20.5 and 106.4 with D 4 and FLOOR 4, seed {seed}")

    # Show that the weak tone's bin lies below the strong tone's skirt bin
    snapshots = model.make_snapshots(1, [(20.5, 2000, 0.3), (106.4, 300, 1.1)])
    spectrum = model.fft512(snapshots[0], model.hann_window())
    assert model.group_key(22) == model.group_key(106)
    assert model.magnitude(*spectrum[106]) < model.magnitude(*spectrum[22])

    tical, events = scenarios.case_hidden_tone(seed)
    record = scenarios.solves(events)[-1]
    assert all(listed(event["peak_bins"]) == [] for event in events)
    assert listed(record["bins"]) == []
    assert not record["tone_data"]


def test_r3_narrow_offset_guard_misses_leakage():
    progress("R3-3 Hann tone at 6.465 with the offset guard at 4")
    tical, events = scenarios.case_offset_leakage(0, offset_guard=4)
    record = scenarios.solves(events)[-1]
    assert not any(event["offset_flag"] for event in events)
    offset_error, _, _ = scenarios.estimate_errors(record["results"],
                                                   *scenarios.draw_mismatch(0))
    progress(f"  offset error {offset_error:.2f} LSB")
    assert offset_error > OFFSET_TOLERANCE


@pytest.mark.parametrize("seed", SEEDS)
def test_r3_offset_guard_flags_leakage(seed):
    progress(f"R3-3 Hann tone at 6.465 with the offset guard at 8, seed {seed}")
    tical, events = scenarios.case_offset_leakage(seed)
    record = scenarios.solves(events)[-1]
    assert all(event["offset_flag"] for event in events)
    assert record["count0"] == 0
    assert not record["offset_data"]
    assert all(offset == 0 for offset, _, _ in record["results"])
    assert listed(record["bins"]) == [6]
    assert_estimates(record, scenarios.draw_mismatch(seed), 6, offsets=False)


# Vector files

def test_vector_files(tmp_path):
    import write_vectors

    assert write_vectors.main(["--case", "images", "--average", "1", "--runs", "2",
                               "--busy", "1", "--out", str(tmp_path)]) == 0
    samples = (tmp_path / "samples.hex").read_text().split()
    words = (tmp_path / "coefficients.hex").read_text().split()
    assert len(samples) == 6 * 64
    assert len(words) == 8
    assert "solve 1 skipped" in (tmp_path / "events.txt").read_text()


def test_bin_256_is_real():
    progress("bins 0 and 256 of real inputs have imaginary parts of exactly 0")
    # The peak search compares |Re X[256]| with the limit, since every
    # butterfly on the paths to bins 0 and 256 multiplies by the twiddle 1.
    generator = numpy.random.default_rng(256)
    windows = [model.flat_window(), model.hann_window(), model.blackman_harris_window(),
               [int(value) for value in generator.integers(0, 65536, 256)]]
    inputs = [[int(value) for value in generator.integers(-2048, 2048, 512)] for _ in range(40)]
    inputs += [[2047 if n % 2 else -2048 for n in range(512)], [2047] * 512, [-2048] * 512]
    inputs += model.make_snapshots(4, [(256, 1500, 0.3), (255, 900, 0.1)], offsets=[30] * 8, seed=9)
    for window in windows:
        for samples in inputs:
            spectrum = model.fft512(samples, window)
            assert spectrum[0][1] == 0 and spectrum[256][1] == 0
