"""Estimate accuracy of the fixed-point path"""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios

CASES = [
    ("tone at 37, Blackman-Harris, D 8", lambda seed: scenarios.case_dr1(seed, 37)),
    ("tone at 37.3, Blackman-Harris, D 8", lambda seed: scenarios.case_dr1(seed, 37.3)),
    ("tones at 20.3 and 52.3, wander", scenarios.case_dr2),
    ("tone at 10, Hann, D 4", scenarios.case_dr3),
    ("tones at 32.457 and 13.3", scenarios.case_dr4_half_guard),
    ("tones at 64.457 and 13.3", scenarios.case_dr4_offset_line),
    ("tones at 64 and 13.3", scenarios.case_tone_at_64),
    ("tone at 13.3, 20 LSB offsets", scenarios.case_hann_offset),
]


def measure(case, seeds):
    errors = {"offset": [], "gain": [], "skew": []}
    for seed in range(seeds):
        tical, events = case(seed)
        solve = scenarios.solves(events)[-1]
        offsets, gains, skews = scenarios.draw_mismatch(seed)
        if case is scenarios.case_hann_offset:
            offsets = numpy.full(8, 20.0)
        offset_error, gain_error, skew_error = scenarios.estimate_errors(
            solve["results"], offsets, gains, skews)
        if solve["offset_data"]:
            errors["offset"].append(offset_error)
        if solve["tone_data"]:
            errors["gain"].append(gain_error)
            errors["skew"].append(skew_error)
    return {name: max(values) if values else None for name, values in errors.items()}


def show(value, text):
    return "no data".rjust(9) if value is None else format(value, text).rjust(9)


def main(arguments):
    parser = argparse.ArgumentParser(description="largest estimate errors over seeds")
    parser.add_argument("--seeds", type=int, default=30)
    options = parser.parse_args(arguments)

    print(f"{'case':40s} {'offset':>9s} {'gain':>9s} {'skew':>9s}")
    print(f"{'':40s} {'LSB':>9s} {'relative':>9s} {'period':>9s}")
    for name, case in CASES:
        worst = measure(case, options.seeds)
        print(f"{name:40s} {show(worst['offset'], '.3f')} {show(worst['gain'], '.2e')}"
              f" {show(worst['skew'], '.2e')}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
