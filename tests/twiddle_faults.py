"""Which cases' expected data a one-LSB error in one twiddle table entry changes

For every entry of the first-octant table (0 to 64) and each half, the table is
set one high and one low, folded to all 256 addresses as the hardware folds it,
and every case is written again with the reference model. A fault whose written
data equals the correct data in every case gives the bench at the ports of
tical nothing to compare, so the cases cannot show it. The model's own checks
in the case makers are left out (python3 -O), since a faulty table may fail
them. Values that the table's 15-bit unsigned halves cannot hold are skipped.
Run from the project root: python3 -O tests/twiddle_faults.py [-j N] [--out DIR].
"""

import argparse
import filecmp
import math
import multiprocessing
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import tical_model as model

ENTRIES = 65
CASES = sorted(gen_cases.MAKERS) + ["workload"] + sorted(gen_cases.EXTRA_MAKERS)


def write_cases(folder, fault):
    """Write every case with the table of fault (entry, part, delta) or the correct one."""
    saved = list(model.TWIDDLE_COS), list(model.TWIDDLE_SIN)
    try:
        if fault is not None:
            entry, part, delta = fault
            cosines = [round(32767 * math.cos(2 * math.pi * t / model.POINTS)) for t in range(ENTRIES)]
            sines = [round(32767 * math.sin(2 * math.pi * t / model.POINTS)) for t in range(ENTRIES)]
            (sines if part == "sine" else cosines)[entry] += delta
            table = [model.octant_twiddle(t, cosines, sines) for t in range(256)]
            model.TWIDDLE_COS[:] = [c for c, _ in table]
            model.TWIDDLE_SIN[:] = [s for _, s in table]
        arguments = ["--out", folder]
        for name in CASES:
            arguments += ["--case", name]
        with open(os.devnull, "w") as quiet:
            stdout, sys.stdout = sys.stdout, quiet
            try:
                gen_cases.main(arguments)
            finally:
                sys.stdout = stdout
    finally:
        model.TWIDDLE_COS[:], model.TWIDDLE_SIN[:] = saved


def same_folder(one, other):
    names = sorted(os.listdir(one))
    if names != sorted(os.listdir(other)):
        return False
    return all(filecmp.cmp(os.path.join(one, name), os.path.join(other, name), shallow=False)
               for name in names)


def seen_by(job):
    fault, reference, work = job
    folder = tempfile.mkdtemp(dir=work)
    write_cases(folder, fault)
    return fault, [name for name in CASES
                   if not same_folder(os.path.join(folder, name), os.path.join(reference, name))]


def faults():
    for entry in range(ENTRIES):
        for part in ("cosine", "sine"):
            value = round(32767 * (math.cos if part == "cosine" else math.sin)(2 * math.pi * entry / model.POINTS))
            for delta in (1, -1):
                if 0 <= value + delta <= 32767:
                    yield entry, part, delta


def main(arguments):
    parser = argparse.ArgumentParser(description="cases that see one-LSB twiddle table errors")
    parser.add_argument("-j", type=int, default=4, help="processes (default %(default)s)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "twiddle_faults"),
                        help="work folder (default build/twiddle_faults)")
    options = parser.parse_args(arguments)
    if __debug__:
        print("twiddle_faults: run with python3 -O, since a faulty table may fail the case makers' checks")
        return 2
    os.makedirs(options.out, exist_ok=True)
    reference = tempfile.mkdtemp(dir=options.out)
    write_cases(reference, None)
    jobs = [(fault, reference, options.out) for fault in faults()]
    with multiprocessing.Pool(options.j) as pool:
        results = pool.map(seen_by, jobs)
    unseen = [fault for fault, cases in results if not cases]
    for fault, cases in results:
        entry, part, delta = fault
        print(f"entry {entry:2d} {part:6s} {delta:+d}: {' '.join(cases) if cases else 'no case'}")
    counts = {name: sum(name in cases for _, cases in results) for name in CASES}
    print("faults seen per case: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    only = {name: sum(cases == [name] for _, cases in results) for name in CASES}
    print("faults seen by that case alone: " + ", ".join(f"{name} {count}" for name, count in only.items() if count))
    print(f"{len(results) - len(unseen)} of {len(results)} faults change some case's data,"
          f" {len(unseen)} change none")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
