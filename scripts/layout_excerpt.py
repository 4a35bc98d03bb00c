# Layout report excerpt for run records

import argparse
import json
import os
import sys

MODES = ["func", "shift"]
CHECKS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
STAGES_SHOWN = 4
NS = 1e9


def fail(message):
    print(f"layout_excerpt: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_record(path, section):
    try:
        with open(path) as file:
            record = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if record.get("section") != section:
        fail(f"{path} holds no {section} section")
    return record


def literal(text):
    return f"``{text}``"


def start_clock(path):
    """Return the clock point of the start cell, or None for a path from an input."""
    clock_points = path.get("source_clock_path") or []
    start = path["source_path"][0]
    if clock_points and clock_points[-1].get("instance") and clock_points[-1]["instance"] == start.get("instance"):
        return clock_points[-1]
    return None


def stages(path, exact):
    """Return (delay in ns, pin, cell) for the start cell's arc and each later driver.

    Arrivals come from the full-precision points, cells and the clock from the report.
    """
    cells = {point["pin"]: (point.get("instance"), point.get("cell")) for point in path["source_path"]}
    points = exact["points"]
    if [pin for pin, _ in points] != [point["pin"] for point in path["source_path"]]:
        fail(f"the report and the points of the path to {exact['endpoint']} differ")
    clock = start_clock(path)
    result = []
    start_pin, last_arrival = points[0]
    if clock:
        result.append((last_arrival - clock["arrival"] * NS, start_pin, cells[start_pin][1]))
    for (previous_pin, _), (pin, arrival) in zip(points, points[1:]):
        is_driver = cells[pin][0] and cells[pin][0] == cells[previous_pin][0]
        if is_driver or pin == points[-1][0]:
            result.append((arrival - last_arrival, pin, cells[pin][1] if is_driver else "wire"))
            last_arrival = arrival
    return result


def path_lines(mode, check, group, entry):
    checks = entry["report"].get("checks") if isinstance(entry.get("report"), dict) else None
    exact = entry.get("exact")
    if checks is None or not checks or exact is None or checks[0].get("endpoint") != exact["endpoint"]:
        fail(f"{mode} {check}: the report and the path of the group {group} differ")
    path = checks[0]
    if not path.get("source_path"):
        fail(f"{mode} {check}: the path of {group} has no points")
    found = stages(path, exact)
    largest = sorted(found, key=lambda stage: -stage[0])[:STAGES_SHOWN]
    clock = start_clock(path)
    start_text = f"{exact['points'][0][1]:.3f} ns"
    if clock:
        start_text += f" (clock at {clock['arrival'] * NS:.3f} ns)"
    stage_text = ", ".join(f"{literal(pin)} {delay:.3f} ({cell})" for delay, pin, cell in largest)
    return [
        f"* {mode} {check}, {literal(group)}: slack {exact['slack']:.3f} ns from "
        f"{literal(exact['startpoint'])} to {literal(exact['endpoint'])}.",
        f"  Start {start_text}, arrival {exact['arrival']:.3f} ns, required {exact['required']:.3f} ns. "
        f"Largest of {len(found)} stages in ns: {stage_text}.",
    ]


def timing_excerpt(records, layout_name):
    first = records[(MODES[0], "setup")]
    signoff_run = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(first["spef"]))))
    lines = [
        f"Worst path of each path group on {literal(os.path.basename(first['db']))} of {layout_name}, "
        f"with the parasitics of the sign-off run {signoff_run}, setup at {CHECKS['setup']} and hold at "
        f"{CHECKS['hold']}. "
        "The first stage is the start register's or SRAM's clock to output, and every later stage "
        "is the delay from one driver to the next, its input wire included.",
        "",
    ]
    for mode in MODES:
        for check in CHECKS:
            record = records[(mode, check)]
            empty = []
            for group, entry in record["groups"].items():
                if not isinstance(entry, dict) or "report" not in entry:
                    fail(f"{mode} {check}: the group {group} has no report")
                if entry.get("exact") is None:
                    if entry["report"].get("checks"):
                        fail(f"{mode} {check}: the report and the path of the group {group} differ")
                    empty.append(group)
                    continue
                lines += path_lines(mode, check, group, entry)
            if empty:
                lines.append(f"* {mode} {check}: no path in {', '.join(literal(group) for group in empty)}.")
    return lines


def congestion_excerpt(record, route_name):
    layers = record.get("layers") or []
    if not layers:
        fail("the congestion section lists no layer")
    lines = [
        f"Global route of {literal(os.path.basename(record['db']))} of {route_name}, routed again with the "
        f"flow's layer settings on gcells of {record['gcell']:.1f} um. Free tracks are those left after "
        "obstructions, SRAMs and layer adjustments, and a gcell is given by its lower left corner in um. "
        "The last column counts the gcells whose demand exceeds their free tracks.",
        "",
    ]
    rows = [("layer", "free", "demand", "usage", "fullest gcell", "most over", "over")]
    for layer in layers:
        fullest = layer["fullest"]
        most_over = layer.get("most_over")
        usage = 100.0 * layer["demand"] / layer["free"] if layer["free"] else float("inf")
        rows.append((
            f"{layer['layer']} ({layer['direction'][0]})",
            str(layer["free"]),
            str(layer["demand"]),
            f"{usage:.1f} %",
            f"{fullest['demand']}/{fullest['free']} at ({fullest['box'][0]:.1f}, {fullest['box'][1]:.1f})"
            + (f", {layer['fullest_ties']} alike" if layer.get("fullest_ties", 1) > 1 else ""),
            "none" if most_over is None else
            f"{most_over['demand']}/{most_over['free']} at ({most_over['box'][0]:.1f}, {most_over['box'][1]:.1f})",
            str(layer["over"]),
        ))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    return lines + table


def main():
    parser = argparse.ArgumentParser(description="Turn the layout report into a reStructuredText excerpt.")
    parser.add_argument("--paths", nargs="+", required=True, help="timing records of layout_report.tcl")
    parser.add_argument("--congestion", required=True, help="record of congestion.tcl")
    parser.add_argument("--layout-name", required=True, help="name of the layout in the text")
    parser.add_argument("--route-name", required=True, help="name of the routed stage in the text")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    records = {}
    for path in args.paths:
        record = read_record(path, "timing")
        key = (record.get("mode"), record.get("check"))
        if key[0] not in MODES or key[1] not in CHECKS:
            fail(f"{path} holds the unknown mode or check {key[0]} {key[1]}")
        if key in records:
            fail(f"{path} repeats {key[0]} {key[1]}")
        if record.get("corner") != CHECKS.get(key[1]):
            fail(f"{path} holds {key[1]} at {record.get('corner')}, not at {CHECKS.get(key[1])}")
        records[key] = record
        print(f"layout_excerpt: read {key[0]} {key[1]} from {path}", flush=True)
    missing = [f"{mode} {check}" for mode in MODES for check in CHECKS if (mode, check) not in records]
    if missing:
        fail(f"no timing record of {', '.join(missing)}")
    congestion = read_record(args.congestion, "congestion")
    print(f"layout_excerpt: read the congestion from {args.congestion}", flush=True)

    sources = ", ".join(os.path.basename(path) for path in args.paths + [args.congestion])
    lines = [f".. Generated by scripts/layout_excerpt.py from {sources}.", ""]
    try:
        lines += timing_excerpt(records, args.layout_name) + [""] + congestion_excerpt(congestion, args.route_name)
    except (KeyError, TypeError, IndexError, ValueError) as error:
        fail(f"a record lacks a field or holds a wrong one: {error!r}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"layout_excerpt: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
