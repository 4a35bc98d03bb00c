"""Test vectors from the reference model"""

import argparse
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios
import tical_model as model

CASES = {
    "tone37": [(37.3, 1500)],
    "pair": [(20.3, 950), (52.3, 950)],
    "images": [(10, 1500)],
    "offset": [(64.457, 1200), (13.3, 800)],
    "quiet": [(21.7, 40)],
}


def bus_word(samples, cycle):
    word = 0
    for c in range(model.CHANNELS):
        word |= model.to_unsigned(samples[8 * cycle + c], 12) << (12 * c)
    return word


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(arguments):
    parser = argparse.ArgumentParser(description="write model vectors for the testbench")
    parser.add_argument("--case", choices=sorted(CASES), default="tone37")
    parser.add_argument("--window", choices=sorted(scenarios.WINDOWS), default="hann")
    parser.add_argument("--tones", type=int, default=16)
    parser.add_argument("--average", type=int, default=3)
    parser.add_argument("--guard", type=int, default=4)
    parser.add_argument("--runs", type=int, default=2)
    parser.add_argument("--busy", type=int, nargs="*", default=[],
                        help="runs whose solve finds the previous set unsent")
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args(arguments)

    # Build the input stream
    offsets, gains, skews = scenarios.draw_mismatch(options.seed)
    generator = numpy.random.default_rng(options.seed)
    tones = [(b, a, generator.uniform(0, 2 * math.pi)) for b, a in CASES[options.case]]
    tical = model.Tical(tones=options.tones, average=options.average, guard=options.guard,
                        window=scenarios.WINDOWS[options.window]())
    blocks = options.runs * (1 + tical.run_length())
    snapshots = model.make_snapshots(blocks, tones, offsets, gains, skews, noise=1.0,
                                     seed=options.seed)
    print(f"case {options.case}: {blocks} blocks, window {options.window}", flush=True)
    events = tical.process(snapshots, busy_runs=set(options.busy))

    # Write inputs and per-block results
    os.makedirs(options.out, exist_ok=True)
    write_lines(os.path.join(options.out, "window.hex"),
                [f"{word:04x}" for word in tical.window])
    write_lines(os.path.join(options.out, "samples.hex"),
                [f"{bus_word(samples, cycle):024x}"
                 for samples in snapshots for cycle in range(64)])
    spectra = []
    for samples in snapshots:
        for re, im in model.fft512(samples, tical.window):
            spectra.append(f"{model.to_unsigned(re, 16) << 16 | model.to_unsigned(im, 16):08x}")
    write_lines(os.path.join(options.out, "spectra.hex"), spectra)

    lines = []
    words = []
    for event in events:
        lines.append(f"block {event['block']} {event['role']} flag {int(event['offset_flag'])}"
                     f" count0 {event['offset_count']} list {' '.join(map(str, event['tone_list']))}"
                     f" skipped {' '.join(map(str, event['skipped_groups'])) or '-'}")
        record = event["solve"]
        if record is None:
            continue
        lines.append(f"solve {record['run']} {record['status']}")
        for s, slot in enumerate(record["accumulators"]):
            for c, (re, im) in enumerate(slot):
                word = model.to_unsigned(re, 24) << 24 | model.to_unsigned(im, 24)
                lines.append(f"accumulator {8 * s + c} {word:012x}")
        if record["status"] == "solved":
            words += [f"{word:016x}" for word in record["words"]]
            lines += [f"word {word:016x}" for word in record["words"]]
    write_lines(os.path.join(options.out, "events.txt"), lines)
    write_lines(os.path.join(options.out, "coefficients.hex"), words)
    print(f"wrote {len(words)} coefficient words to {options.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
