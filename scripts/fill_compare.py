"""Comparisons of parasitics, timing and power with and without fill"""

import argparse
import json
import math
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
POWER = [
    ("power_mw", "total power (mW)"),
    ("sram_power_mw", "SRAM power (mW)"),
    ("clock_power_mw", "clock network power (mW)"),
    ("register_power_mw", "register power (mW)"),
    ("repair_power_mw", "repair buffer power (mW)"),
    ("combinational_power_mw", "other logic power (mW)"),
    ("logic_power_mw", "logic power (mW)"),
]
SLACK_TOLERANCE_NS = 0.005
POWER_TOLERANCE = 0.005


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def spef_totals(path):
    # Read each net's total capacitance in fF, by its name without escapes
    names = {}
    totals = {}
    unit = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2])
                if scale is None:
                    raise Failure(f"{path}: unknown capacitance unit {words[2]}")
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                totals[words[1]] = float(words[2])
            elif section == "names" and line.startswith("*") and " " in line:
                key, name = line.split(None, 1)
                names[key] = plain(name.strip())
    if unit is None or not totals:
        raise Failure(f"{path}: no capacitance unit or no nets")
    return {names.get(key, plain(key)): value * unit for key, value in totals.items()}


def read_figures(path):
    # Read a figure file of name and value lines
    figures = {}
    if not path.is_file():
        raise Failure(f"missing {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        try:
            value = float(words[1])
        except ValueError:
            raise Failure(f"{path}:{number}: '{words[1]}' is no number") from None
        if not math.isfinite(value):
            raise Failure(f"{path}:{number}: '{words[1]}' is no finite number")
        figures[words[0]] = value
    return figures


def figure(figures, key, path):
    if key not in figures:
        raise Failure(f"{path}: no figure {key}")
    return figures[key]


def level_figures(work):
    # Collect the slack and power rows, and what could not be read
    rows = {}
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            path = work / "timing" / f"{mode}_{corner}.txt"
            try:
                figures = read_figures(path)
                for check in ("setup", "hold"):
                    rows[f"{check} slack {mode} {corner} (ns)"] = figure(figures, f"{check}_slack_ns", path)
                    rows[f"{check} failing endpoints {mode} {corner}"] = figure(
                        figures, f"{check}_failing_endpoints", path)
            except Failure as failure:
                problems.append(str(failure))
    path = work / "power" / "power.txt"
    try:
        figures = read_figures(path)
        for key, label in POWER:
            rows[label] = figure(figures, key, path)
    except Failure as failure:
        problems.append(str(failure))
    return rows, problems


def compare_spef(arguments):
    # Find the net whose total capacitance differs most
    ours = spef_totals(arguments.ours)
    theirs = spef_totals(arguments.theirs)
    only = sorted(set(ours) ^ set(theirs))
    if only:
        raise Failure(f"{len(only)} nets are in one file only, such as {only[0]}")
    largest = max(ours, key=lambda name: abs(ours[name] - theirs[name]))
    difference = ours[largest] - theirs[largest]
    if difference:
        print(f"spef: {len(ours)} nets, largest difference {difference:+.4f} fF on {largest} "
              f"({ours[largest]:.4f} against {theirs[largest]:.4f} fF)")
    else:
        print(f"spef: {len(ours)} nets, each with the same total capacitance in both")
    print(f"spef: all nets {sum(ours.values()):.1f} against {sum(theirs.values()):.1f} fF")
    for name in arguments.net:
        if plain(name) not in ours:
            raise Failure(f"no net {name}")
        print(f"spef: {name} {ours[plain(name)]:.4f} against {theirs[plain(name)]:.4f} fF")
    if abs(difference) > arguments.tolerance_ff:
        raise Failure(f"the largest difference exceeds {arguments.tolerance_ff} fF")


def validate(arguments):
    # Compare each own figure with the sign-off's
    report = arguments.signoff / "report.json"
    if not report.is_file():
        raise Failure(f"missing {report}")
    signed = json.loads(report.read_text())["figures"]
    work = arguments.work
    failed = 0
    print(f"{'figure':44s} {'own':>12s} {'sign-off':>12s} {'difference':>12s}")
    for mode in MODES:
        for corner in CORNERS:
            path = work / "timing" / f"{mode}_{corner}.txt"
            figures = read_figures(path)
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in signed:
                    raise Failure(f"{report}: no figure {key}")
                own = figure(figures, f"{check}_slack_ns", path)
                difference = own - signed[key]
                bad = abs(difference) > SLACK_TOLERANCE_NS
                failed += bad
                print(f"{key:44s} {own:12.6f} {signed[key]:12.6f} {difference:+12.6f}{'  FAIL' if bad else ''}")
    path = work / "power" / "power.txt"
    figures = read_figures(path)
    for own_key, signed_key in (("power_mw", "power_mw"), ("sram_power_mw", "macro_power_mw"),
                                ("clock_power_mw", "clock_power_mw")):
        if signed_key not in signed:
            raise Failure(f"{report}: no figure {signed_key}")
        own = figure(figures, own_key, path)
        difference = own / signed[signed_key] - 1
        bad = abs(difference) > POWER_TOLERANCE
        failed += bad
        print(f"{signed_key:44s} {own:12.4f} {signed[signed_key]:12.4f} {difference:+11.3%}{'  FAIL' if bad else ''}")
    if failed:
        raise Failure(f"{failed} figures differ by more than {SLACK_TOLERANCE_NS * 1e3:.0f} ps "
                      f"or {POWER_TOLERANCE:.1%}")
    print(f"validate: every slack within {SLACK_TOLERANCE_NS * 1e3:.0f} ps and every power "
          f"within {POWER_TOLERANCE:.1%} of the sign-off")


def table(arguments):
    # Print each level's figures with and without fill
    problems = []
    for level in arguments.levels:
        filled, missing = level_figures(arguments.root / level / "fill")
        problems += missing
        unfilled, missing = level_figures(arguments.root / level / "spare")
        problems += missing
        print()
        print(f"{level:44s} {'with fill':>12s} {'without':>12s} {'difference':>12s}")
        for label in dict.fromkeys([*filled, *unfilled]):
            if "failing" in label and filled.get(label) == 0 and unfilled.get(label) == 0:
                continue
            if label in filled and label in unfilled:
                difference = f"{filled[label] - unfilled[label]:+12.4f}"
            else:
                difference = f"{'-':>12s}"
            cells = [f"{values[label]:12.4f}" if label in values else f"{'-':>12s}" for values in (filled, unfilled)]
            print(f"{label:44s} {cells[0]} {cells[1]} {difference}")
    if problems:
        for problem in problems:
            print(f"fill_compare: missing figures: {problem}")
        raise Failure(f"{len(problems)} figure files are missing or unreadable")


def read_endpoints(path):
    # Read an endpoint file of endpoint and setup slack lines
    if not path.is_file():
        raise Failure(f"missing {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = float(words[1])
        except ValueError:
            raise Failure(f"{path}:{number}: '{words[1]}' is no number") from None
        if not math.isfinite(slack):
            raise Failure(f"{path}:{number}: '{words[1]}' is no finite number")
        if words[0] in slacks:
            raise Failure(f"{path}:{number}: {words[0]} is listed twice")
        slacks[words[0]] = slack
    if not slacks:
        raise Failure(f"{path}: no endpoints")
    return slacks


def cost(arguments):
    # Compare each endpoint's setup slack with and without fill
    failed = 0
    for mode in arguments.mode:
        name = f"{mode}_{arguments.corner}"
        worst = {}
        slacks = {}
        for state, work in (("with", arguments.filled), ("without", arguments.unfilled)):
            path = work / "timing" / f"{name}.txt"
            worst[state] = figure(read_figures(path), "setup_slack_ns", path)
            slacks[state] = read_endpoints(work / "timing" / f"{name}_endpoints.txt")
            lowest = min(slacks[state].values())
            if abs(lowest - worst[state]) > 1e-5:
                raise Failure(f"{work}: the worst endpoint slack {lowest:.6f} ns is not the worst slack "
                              f"{worst[state]:.6f} ns")
        limit = worst["with"] + arguments.window
        window = sorted((slack, endpoint) for endpoint, slack in slacks["with"].items() if slack <= limit)
        print(f"fill-cost: {arguments.level} {mode} mode at {arguments.corner}, {len(window)} endpoints "
              f"within {arguments.window} ns of the worst with fill")
        print(f"{'without fill':>12s} {'with fill':>12s} {'cost':>8s}  endpoint")
        largest = None
        for slack, endpoint in window:
            if endpoint not in slacks["without"]:
                raise Failure(f"{endpoint} has no slack without fill")
            loss = slacks["without"][endpoint] - slack
            bad = loss > arguments.endpoint_budget
            failed += bad
            if largest is None or loss > largest[0]:
                largest = (loss, endpoint)
            print(f"{slacks['without'][endpoint]:12.4f} {slack:12.4f} {loss:8.4f}  {endpoint}{'  FAIL' if bad else ''}")
        loss = worst["without"] - worst["with"]
        bad = loss > arguments.worst_budget
        failed += bad
        print(f"fill-cost: {arguments.level} {mode} worst setup slack {worst['without']:.4f} ns without fill, "
              f"{worst['with']:.4f} ns with fill, cost {loss:.4f} ns (budget {arguments.worst_budget} ns)"
              f"{'  FAIL' if bad else ''}")
        print(f"fill-cost: {arguments.level} {mode} largest endpoint cost {largest[0]:.4f} ns on {largest[1]} "
              f"(budget {arguments.endpoint_budget} ns)")
    pending = pending_row(arguments.pending, arguments.key) if arguments.pending else None
    if failed and pending:
        print(f"fill-cost: {arguments.level} OPEN {failed} costs exceed the budget, "
              f"pending row {arguments.key}: {pending}")
    elif failed:
        raise Failure(f"{arguments.level}: {failed} costs exceed the budget")
    elif pending:
        raise Failure(f"{arguments.level}: every cost is within the budget, so the pending row "
                      f"{arguments.key} must be removed")
    else:
        print(f"fill-cost: {arguments.level} PASS every cost within the budget")


def clock(arguments):
    # Hold the clock network power with fill to the layout's stated figure
    path = arguments.work / "power" / "power.txt"
    value = figure(read_figures(path), "clock_power_mw", path)
    verdict = "PASS" if value <= arguments.target else "FAIL"
    print(f"fill-clock: {arguments.level} clock network with fill {value:.3f} mW, stated figure "
          f"{arguments.target:.3f} mW {verdict}")
    if verdict == "FAIL":
        raise Failure(f"{arguments.level}: the clock network with fill draws {value - arguments.target:.3f} mW "
                      f"more than its stated figure")


def pending_row(path, key):
    # Find a pending row by its key, whose reason must not be empty
    if not path.is_file():
        raise Failure(f"missing {path}")
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == key:
            if len(words) < 2 or not words[1].strip():
                raise Failure(f"{path}: the pending row {key} gives no reason")
            return words[1].strip()[:80] + ("..." if len(words[1].strip()) > 80 else "")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("spef", help="compare the total capacitance of every net")
    command.add_argument("ours", type=Path)
    command.add_argument("theirs", type=Path)
    command.add_argument("--net", action="append", default=[])
    command.add_argument("--tolerance-ff", type=float, default=math.inf)
    command.set_defaults(run=compare_spef)
    command = commands.add_parser("validate", help="compare unfilled figures with the sign-off's")
    command.add_argument("work", type=Path)
    command.add_argument("signoff", type=Path)
    command.set_defaults(run=validate)
    command = commands.add_parser("table", help="print figures with and without fill")
    command.add_argument("root", type=Path)
    command.add_argument("levels", nargs="+")
    command.set_defaults(run=table)
    command = commands.add_parser("cost", help="compare each endpoint's setup slack with and without fill")
    command.add_argument("filled", type=Path)
    command.add_argument("unfilled", type=Path)
    command.add_argument("--level", required=True)
    command.add_argument("--mode", action="append", required=True)
    command.add_argument("--corner", default="slow_1p08V_125C")
    command.add_argument("--window", type=float, default=0.3)
    command.add_argument("--worst-budget", type=float, default=0.05)
    command.add_argument("--endpoint-budget", type=float, default=0.10)
    command.add_argument("--pending", type=Path, help="pending list whose row KEY leaves a miss open")
    command.add_argument("--key", default="fill-cost")
    command.set_defaults(run=cost)
    command = commands.add_parser("clock", help="hold the clock network power with fill to its stated figure")
    command.add_argument("work", type=Path, help="the filled layout's analysis folder")
    command.add_argument("--level", required=True)
    command.add_argument("--target", type=float, required=True, help="the stated figure in mW")
    command.set_defaults(run=clock)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except Failure as failure:
        print(f"fill_compare: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
