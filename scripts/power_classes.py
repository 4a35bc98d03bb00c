#!/usr/bin/env python3
# Power with fill by class, release against release

import argparse
import sys
from pathlib import Path

CLASSES = [
    ("clock_power_mw", "clock network"),
    ("register_power_mw", "registers"),
    ("repair_power_mw", "repair buffers"),
    ("combinational_power_mw", "other logic"),
    ("logic_power_mw", "logic"),
    ("sram_power_mw", "SRAMs"),
    ("power_mw", "total"),
]
LEVELS = ["tical", "tical_narrow", "tical_160", "tical_narrow_160"]


def fail(message):
    print(f"power_classes: FAIL {message}")
    sys.exit(1)


def read_power(build, level):
    # Read one level's power with fill from a build folder
    grade = "160" if level.endswith("_160") else "140"
    path = Path(build) / f"grade_{grade}" / "fill_analysis" / level / "fill" / "power" / "power.txt"
    if not path.is_file():
        fail(f"missing {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            fail(f"{path}:{number}: '{words[1]}' is no number")
    for key, _ in CLASSES:
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="power with fill by class in two or more builds")
    parser.add_argument("builds", nargs="+", help="NAME=FOLDER, the first is the reference")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    arguments = parser.parse_args()
    builds = []
    for entry in arguments.builds:
        if "=" not in entry:
            fail(f"'{entry}' is not NAME=FOLDER")
        builds.append(entry.split("=", 1))

    # Print one table per level, in mW, with each build's difference from the first
    for level in arguments.levels:
        figures = [read_power(folder, level) for _, folder in builds]
        print(f"{level}")
        header = f"  {'class':16s}" + "".join(f" {name:>10s}" for name, _ in builds)
        header += "".join(f" {name + '-' + builds[0][0]:>14s}" for name, _ in builds[1:])
        print(header)
        for key, label in CLASSES:
            row = f"  {label:16s}" + "".join(f" {values[key]:10.3f}" for values in figures)
            row += "".join(f" {values[key] - figures[0][key]:+14.3f}" for values in figures[1:])
            print(row)


if __name__ == "__main__":
    main()
