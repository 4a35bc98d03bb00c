#!/usr/bin/env python3
"""ECO timing against the sign-off."""

import argparse
import json
import re
import sys

FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_(slow|fast|typ)_ns$")
SIGNOFF_FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_((slow|fast|typ)_\w+)_ns$")


def read_figures(path):
    figures = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not FIGURE.match(words[0]):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                raise ValueError(f"{path}:{number}: no number in '{line.strip()}'") from None
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def signoff_figure(report_figures, check, mode, corner):
    # Map the stage's corner (slow) to the sign-off's (slow_1p08V_125C)
    found = []
    for name in report_figures:
        match = SIGNOFF_FIGURE.match(name)
        if match and match.group(1, 2, 4) == (check, mode, corner):
            found.append((match.group(3), name))
    return found[0] if len(found) == 1 else (corner, None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="eco_timing.txt of flow/eco_timing.tcl")
    parser.add_argument("--report", required=True, help="report.json of the sign-off")
    parser.add_argument("--limit", type=float, default=0.01, help="largest difference, ns")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures)
        with open(args.report) as channel:
            report = json.load(channel)
    except (OSError, ValueError) as error:
        print(f"eco_correlation: FAIL {error}")
        return 1
    report_figures = report.get("figures")
    if not isinstance(report_figures, dict):
        print(f"eco_correlation: FAIL {args.report} holds no figures")
        return 1

    # Compare every figure of the stage
    rows = []
    failed = 0
    for name, value in sorted(figures.items()):
        check, mode, corner = FIGURE.match(name).groups()
        signoff_name, key = signoff_figure(report_figures, check, mode, corner)
        reference = report_figures.get(key) if key else None
        if not isinstance(reference, (int, float)) or isinstance(reference, bool):
            rows.append((mode, signoff_name, check, value, None, None, "FAIL no sign-off figure"))
            failed += 1
            continue
        difference = value - reference
        verdict = "pass" if abs(difference) <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        rows.append((mode, signoff_name, check, value, reference, difference, verdict))

    # Require setup and hold at every corner that the stage times
    corners = {(FIGURE.match(name).group(2), FIGURE.match(name).group(3)) for name in figures}
    for mode, corner in sorted(corners):
        for check in ("setup", "hold"):
            if f"{check}_slack_{mode}_{corner}_ns" not in figures:
                rows.append((mode, corner, check, None, None, None, "FAIL no stage figure"))
                failed += 1

    lines = [f"{'mode':<6} {'corner':<16} {'check':<6} {'stage':>9} {'sign-off':>9} {'diff':>8}  verdict"]
    for mode, corner, check, value, reference, difference, verdict in rows:
        cells = ["-" if item is None else f"{item:.4f}" for item in (value, reference)]
        cells.append("-" if difference is None else f"{difference:+.4f}")
        lines.append(f"{mode:<6} {corner:<16} {check:<6} {cells[0]:>9} {cells[1]:>9} {cells[2]:>8}  {verdict}")
    untimed = sorted({f"{match.group(2)} {match.group(3)}" for name in report_figures
                      if (match := SIGNOFF_FIGURE.match(name)) and match.group(2, 4) not in corners})
    lines.append(f"not timed by the stage: {', '.join(untimed) if untimed else 'none'}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as channel:
            channel.write(text + "\n")

    if failed:
        print(f"eco_correlation: FAIL {failed} of {len(rows)} figures differ by more than {args.limit} ns or are missing")
        return 1
    print(f"eco_correlation: PASS {len(rows)} figures within {args.limit} ns of the sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
