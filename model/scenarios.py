"""Mismatch scenarios"""

import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tical_model as model

WINDOWS = {
    "flat": model.flat_window,
    "hann": model.hann_window,
    "blackman-harris": model.blackman_harris_window,
}


def draw_mismatch(seed, offset=30.0, gain=0.01, skew=0.01):
    generator = numpy.random.default_rng(1000 + seed)
    offsets = generator.uniform(-offset, offset, model.CHANNELS)
    gains = generator.uniform(-gain, gain, model.CHANNELS)
    skews = generator.uniform(-skew, skew, model.CHANNELS)
    return offsets, gains, skews


def estimate_errors(results, offsets, gains, skews):
    """Return the largest offset (LSB), gain (relative) and skew (sample period) errors."""
    values = numpy.array(results, dtype=float)
    expected_gain = (1 + gains) / numpy.mean(1 + gains) - 1
    expected_skew = skews - numpy.mean(skews)
    offset_error = numpy.abs(values[:, 0] / 256 - offsets).max()
    gain_error = numpy.abs(values[:, 1] / 2 ** 20 - expected_gain).max()
    skew_error = numpy.abs(values[:, 2] / 2 ** 16 - expected_skew).max()
    return offset_error, gain_error, skew_error


def run_case(tones, window="hann", guard=4, average=3, seed=0, wander=0.0, noise=1.0,
             tone_count=16, skip_fraction=64, floor=16, offset_guard=8, mismatch=None,
             runs=1):
    if mismatch is None:
        mismatch = draw_mismatch(seed)
    offsets, gains, skews = mismatch
    generator = numpy.random.default_rng(seed)
    phased = [(b, a, generator.uniform(0, 2 * math.pi)) for b, a in tones]
    tical = model.Tical(tones=tone_count, average=average, guard=guard, floor=floor,
                        skip_fraction=skip_fraction, offset_guard=offset_guard,
                        window=WINDOWS[window]())
    blocks = runs * (1 + tical.run_length())
    snapshots = model.make_snapshots(blocks, phased, offsets, gains, skews,
                                     noise=noise, wander=wander, seed=seed)
    events = tical.process(snapshots)
    return tical, events


def solves(events):
    return [event["solve"] for event in events if event["solve"] is not None]


# Cases of the design review

def case_dr1(seed, tone_bin):
    return run_case([(tone_bin, 1500)], window="blackman-harris", guard=8, seed=seed)


def case_dr2(seed):
    return run_case([(20.3, 950), (52.3, 950)], average=4, wander=0.005, seed=seed)


def case_dr3(seed):
    return run_case([(10, 1500)], seed=seed)


def case_dr4_half_guard(seed):
    return run_case([(32.457, 1200), (13.3, 800)], seed=seed)


def case_dr4_pair(seed, skip_fraction=64):
    return run_case([(20.3, 700), (110.3, 500), (13.3, 700)], seed=seed,
                    skip_fraction=skip_fraction)


def case_dr4_offset_line(seed):
    return run_case([(64.457, 1200), (13.3, 800)], seed=seed)


def case_dr4_one_group(seed):
    return run_case([(10, 1000), (74, 700)], seed=seed)


def case_tone_at_64(seed):
    return run_case([(64, 1200), (13.3, 800)], seed=seed)


def case_hann_offset(seed):
    offsets = numpy.full(model.CHANNELS, 20.0)
    _, gains, skews = draw_mismatch(seed)
    return run_case([(13.3, 1500)], seed=seed, mismatch=(offsets, gains, skews))


def case_hidden_tone(seed):
    return run_case([(20.5, 2000), (106.4, 300)], floor=4, seed=seed)


def case_offset_leakage(seed, offset_guard=8):
    return run_case([(6.465, 1500)], seed=seed, offset_guard=offset_guard)


def case_last_valid(seed):
    """Run a clean tone, a tone at bin 67, input below the floor and a weak tone at 67."""
    offsets, gains, skews = draw_mismatch(seed)
    generator = numpy.random.default_rng(seed)
    tical = model.Tical(average=2, guard=4, window=model.hann_window())
    length = 1 + tical.run_length()
    stages = [[(13.3, 1500)], [(67, 1500)], [(21.7, 40)], [(67, 250)]]
    events = []
    for index, tones in enumerate(stages):
        phased = [(b, a, generator.uniform(0, 2 * math.pi)) for b, a in tones]
        snapshots = model.make_snapshots(length, phased, offsets, gains, skews, noise=1.0,
                                         seed=seed + index,
                                         start=index * length * model.SNAPSHOT_SPACING)
        events += tical.process(snapshots)
    return tical, events, (offsets, gains, skews)
