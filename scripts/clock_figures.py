"""Clock and timing-model figures of the delivered layouts"""

import argparse
import os
import re
import sys

LEVELS = ["tical", "tical_narrow", "tical_160", "tical_narrow_160"]
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def fail(message):
    print(f"clock_figures: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"clock_figures: {message}", flush=True)


# Read one clock report of the hand-off
def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2:
                fail(f"cannot read \"{line.strip()}\" in {path}")
            figures[words[0]] = float(words[1])
    return figures


# Read a Liberty file into nested groups of (kind, arguments, attributes, children)
def read_liberty(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        tokens = [token for token in TOKEN.findall(file.read())
                  if not token.startswith(("/*", "//")) and token != "\\\n"]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name, separator = tokens[position], tokens[position + 1]
            position += 2
            if separator == ":":
                # A simple attribute holds one value, and its semicolon may be missing
                attributes[name] = tokens[position].strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif separator == "(":
                end = tokens.index(")", position)
                values = [word.strip('"') for word in tokens[position:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = values
            else:
                fail(f"{path}: cannot read the statement {name} {separator}")
        return (kind, arguments, attributes, children)

    top = group("file", [])
    if len(top[3]) != 1:
        fail(f"{path}: expected one library group")
    return top[3][0]


# Find a pin by name, inside a bus or not
def find_pin(library, name):
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        fail(f"expected one cell in the model, found {len(cells)}")
    found = []

    def walk(node):
        for child in node[3]:
            if child[0] == "pin" and name in child[1]:
                found.append(child)
            elif child[0] == "bus":
                walk(child)

    walk(cells[0])
    if len(found) != 1:
        fail(f"pin {name} found {len(found)} times in the model")
    return found[0]


# Take the first value of a table, that is at the smallest slew and load
# Of several tables or arcs, the largest value is taken.
def first_value(timing, tables):
    values = []
    for child in timing[3]:
        if child[0] in tables:
            entries = child[2].get("values")
            if not entries:
                fail(f"table {child[0]} holds no values")
            values.append(float(entries[0].split(",")[0]))
    if not values:
        fail(f"no {' or '.join(tables)} table")
    return max(values)


def arc(library, pin_name, timing_type, tables, related="clk"):
    pin = find_pin(library, pin_name)
    arcs = [child for child in pin[3] if child[0] == "timing"
            and child[2].get("timing_type") == timing_type
            and child[2].get("related_pin", related) == related]
    if not arcs:
        fail(f"{pin_name}: no arc of type {timing_type}")
    return max(first_value(timing, tables) for timing in arcs)


def cells(values, digits=3):
    return [f"{value:.{digits}f}" if isinstance(value, float) else value for value in values]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 32 17 17 17 17", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines


parser = argparse.ArgumentParser(description="write the clock and timing-model tables of the integration notes")
parser.add_argument("--build", required=True, help="build folder of the run that made the views")
parser.add_argument("--run", required=True, help="name of that run, for the header")
parser.add_argument("--clocks-out", required=True, help="table of clock arrivals and crossings")
parser.add_argument("--models-out", required=True, help="table of timing-model figures")
args = parser.parse_args()

reports, models = {}, {}
for level in LEVELS:
    grade = "grade_160" if level.endswith("_160") else "grade_140"
    work = os.path.join(args.build, grade, "handoff_work", level)
    views = os.path.join(args.build, grade, "handoff", level)
    reports[level] = {corner: read_report(os.path.join(work, f"clocks_{corner}.txt")) for corner in (SLOW, FAST)}
    models[level] = {corner: read_liberty(os.path.join(views, f"tical_{corner}.lib")) for corner in (SLOW, FAST)}
    progress(f"{level}: read the clock reports and the models of {views}")

# Clock arrivals, SRAM lead and handshake crossings
header = ["figure"] + [f"``{level}``" for level in LEVELS]
slow = [reports[level][SLOW] for level in LEVELS]
fast = [reports[level][FAST] for level in LEVELS]
bounds = {report["handshake_bound"] for report in slow}
if len(bounds) != 1:
    fail(f"the layouts carry different handshake bounds {sorted(bounds)}")
clock_rows = [
    ["``clk`` at the registers, slow, ns"] + cells([report["clk_mean"] for report in slow]),
    ["``clk`` at the registers, fast, ns"] + cells([report["clk_mean"] for report in fast]),
    ["``ring_clk`` at the registers, slow, ns"] + cells([report["ring_clk_mean"] for report in slow]),
    ["``clk`` spread over the registers, slow, ns"]
    + cells([report["clk_latest"] - report["clk_earliest"] for report in slow]),
    ["SRAM clock lead, slow, ns"]
    + [f"{report['sram_lead_least']:.3f} to {report['sram_lead_most']:.3f}" for report in slow],
    ["request crossing, slow, ns"] + cells([report["request_delay"] for report in slow]),
    ["acknowledge crossing, slow, ns"] + cells([report["acknowledge_delay"] for report in slow]),
]
for report in slow:
    for name in ("request", "acknowledge"):
        if report[f"{name}_slack"] < 0:
            fail(f"a {name} crossing exceeds its bound by {-report[f'{name}_slack']:.3f} ns")

# Timing-model figures at the smallest slew and load
model_rows = [
    ["``clk`` tree delay in the model, slow"]
    + cells([arc(models[level][SLOW], "clk", "max_clock_tree_path", ["cell_rise"], related=None)
             for level in LEVELS]),
    ["``clk`` tree delay in the model, fast"]
    + cells([arc(models[level][FAST], "clk", "max_clock_tree_path", ["cell_rise"], related=None)
             for level in LEVELS]),
    ["``smp_data[0]`` setup, slow"]
    + cells([arc(models[level][SLOW], "smp_data[0]", "setup_rising", ["rise_constraint", "fall_constraint"])
             for level in LEVELS]),
    ["``smp_data[0]`` hold, fast"]
    + cells([arc(models[level][FAST], "smp_data[0]", "hold_rising", ["rise_constraint", "fall_constraint"])
             for level in LEVELS]),
    ["``coef_data[0]`` clock to output, slow"]
    + cells([arc(models[level][SLOW], "coef_data[0]", "rising_edge", ["cell_rise", "cell_fall"])
             for level in LEVELS]),
    ["``coef_data[0]`` clock to output, fast"]
    + cells([arc(models[level][FAST], "coef_data[0]", "rising_edge", ["cell_rise", "cell_fall"])
             for level in LEVELS]),
]

header_line = f".. Generated by python3 scripts/clock_figures.py from the hand-off of run {args.run}; do not edit."
for path, rows in ((args.clocks_out, clock_rows), (args.models_out, model_rows)):
    with open(path, "w") as file:
        file.write("\n".join([header_line, ""] + list_table(header, rows)) + "\n")
    progress(f"wrote {path} ({len(rows)} rows)")
progress(f"handshake bound {bounds.pop():.3f} ns in every layout")
