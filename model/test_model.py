"""Reference model self-tests"""

import os
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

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
    spectrum = spectrum_with({30: 5000, 29: 4000, 98: 3000, 41: 2000})
    bins, _ = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [29, 41, 0, 0]


def test_pair_rule_against_stronger_tone():
    spectrum = spectrum_with({20: 5000, 110: 4000, 80: 3000, 50: 2000})
    bins, _ = model.peak_search(spectrum, guard=4, floor=1, offset_limit=16, tones=4)
    assert bins == [20, 50, 0, 0]


def test_tone_count_limit():
    levels = {b: 10000 - 100 * b for b in (3, 5, 7, 9, 11, 13)}
    bins, _ = model.peak_search(spectrum_with(levels), guard=0, floor=1,
                                offset_limit=16, tones=3)
    assert bins == [3, 5, 7]


def test_offset_flag():
    def flag_for(levels):
        return model.peak_search(spectrum_with(levels), guard=4, floor=1,
                                 offset_limit=10, tones=4)[1]

    assert flag_for({68: 161})
    assert not flag_for({68: 160})
    assert not flag_for({69: 5000})
    assert flag_for({128: 200})
    assert not flag_for({0: 30000})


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
