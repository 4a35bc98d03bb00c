#!/usr/bin/env python3
"""Spare-cell plan of a routed layout"""

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter

import numpy

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")


def fail(message):
    sys.exit(f"spare_plan: FAIL {message}")


# Layout reading

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))
                name = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    if not rows:
        fail(f"no rows in {path}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"unplaced component {name}")
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        cells.append({"name": name, "master": master, "box": (x, y, x + width, y + height)})
    blockages = []
    block_section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if block_section:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                 block_section.group(1)):
            blockages.append(tuple(float(value) / units for value in match.groups()))
    row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows), sorted(rows)[1:]) if b[1] != a[1])
    return {"units": units, "die": die, "rows": rows, "row_height": row_height,
            "cells": cells, "blockages": blockages}


# Liberty reading

def liberty_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"{name} is not in {path}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        pins = {}
        for match in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            pin, pin_body = match.groups()
            direction = re.search(r"direction : \"?(\w+)", pin_body).group(1)
            capacitance = re.search(r"\n      capacitance : ([\d.eE+-]+)", pin_body)
            pins[pin] = {"direction": direction,
                         "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                         "body": pin_body}
        area = float(re.search(r"area : ([\d.]+)", body).group(1))
        leakage = float(re.search(r"cell_leakage_power : ([\d.]+)", body).group(1))
        cells[name] = {"pins": pins, "area": area, "leakage": leakage}
    max_fanout = re.search(r"default_max_fanout : ([\d.]+)", text)
    if not max_fanout:
        fail(f"no default_max_fanout in {path}")
    return cells, int(float(max_fanout.group(1)))


def table(pin_body, related, kind):
    for timing in re.finditer(r"timing \(\) \{(.*?)\n      \}", pin_body, re.S):
        body = timing.group(1)
        if f'related_pin : "{related}"' not in body:
            continue
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \((.*?)\);", body, re.S)
        if match:
            slews = [float(value) for value in match.group(1).split(",")]
            loads = [float(value) for value in match.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            return slews, loads, rows
    fail(f"no {kind} table from {related}")


def lookup(values, slew, load):
    slews, loads, rows = values

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]),
                                               len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, fraction_slew = bracket(slews, slew)
    j, fraction_load = bracket(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * fraction_load
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * fraction_load
    return low + (high - low) * fraction_slew


# Grid

def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def lattice(core, pitch, phase):
    # Rows of points one pitch apart, two pitches apart within a row, every
    # other row shifted by one pitch: the diamonds of radius pitch around the
    # points then tile the plane. The lattice overhangs the core by a pitch
    # so that the edges are covered too.
    points = []
    row = 0
    y = core[1] - pitch + phase[1] * pitch
    while y < core[3] + pitch:
        x = core[0] - 2 * pitch + phase[0] * 2 * pitch + (pitch if row % 2 else 0)
        while x < core[2] + pitch:
            points.append((x, y))
            x += 2 * pitch
        y += pitch
        row += 1
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--congestion", required=True, help="congestion record of the layout's global route")
    parser.add_argument("--cells", nargs="+", required=True, help="cells of a group")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--reach", type=float, required=True, help="planned reach, um")
    parser.add_argument("--allowance", type=float, required=True, help="reach kept for placing a group, um")
    parser.add_argument("--congestion-layer", required=True)
    parser.add_argument("--congestion-margin", type=float, required=True)
    parser.add_argument("--east-of", required=True,
                        help="macros (a name pattern) east of which no group stands, over their height")
    parser.add_argument("--wire-rc", nargs=2, type=float, required=True,
                        help="signal wire resistance (kohm/um) and capacitance (pF/um)")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.def_file, sizes)
    library, max_fanout = liberty_cells(arguments.liberty, arguments.cells + [arguments.tie])
    print(f"spare_plan: {arguments.outline}, {len(layout['cells'])} components in {arguments.def_file}")

    # Count the cell kinds of the layout
    def kind(master):
        return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))

    logic = [cell for cell in layout["cells"]
             if not PHYSICAL.match(cell["master"]) and not cell["master"].startswith("RM_")]
    layout_kinds = Counter(kind(cell["master"]) for cell in logic)
    group_kinds = sorted({kind(master) for master in arguments.cells})
    covered = sum(count for name, count in layout_kinds.items() if name in group_kinds)
    for name, count in layout_kinds.most_common(12):
        print(f"spare_plan: kind {name:10s} {count:6d} in the layout"
              f"{'' if name in group_kinds else ', not in a group'}")

    # Tie the inputs, at most the Liberty fanout on each tie
    inputs = []
    outputs = {}
    for master in arguments.cells:
        pins = library[master]["pins"]
        inputs += [(master, pin) for pin, data in pins.items() if data["direction"] == "input"]
        outputs[master] = [pin for pin, data in pins.items() if data["direction"] == "output"]
    tie_count = math.ceil(len(inputs) / max_fanout)
    ties = [inputs[index::tie_count] for index in range(tie_count)]
    group_size = len(arguments.cells) + tie_count
    print(f"spare_plan: a group holds {len(arguments.cells)} cells with {len(inputs)} inputs"
          f" and {tie_count} ties of at most {max_fanout} loads")

    # Find where groups may stand
    # No group stands on a placement blockage (the keep-out, every SRAM and
    # its halo) or where the layout's global route overfilled the
    # congestion layer, each grown by a margin.
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + layout["row_height"])
    group_radius = arguments.allowance
    excluded = [("placement blockage", grow(box, group_radius)) for box in layout["blockages"]]
    congestion = json.load(open(arguments.congestion))
    over = []
    for layer in congestion["layers"]:
        if layer["layer"] == arguments.congestion_layer:
            if "over_gcells" not in layer:
                fail(f"{arguments.congestion} lists no gcells over capacity")
            over = [gcell["box"] for gcell in layer["over_gcells"]]
    if not over:
        fail(f"no {arguments.congestion_layer} gcells over capacity in {arguments.congestion}")
    congested = [grow(box, arguments.congestion_margin) for box in over]
    excluded += [(f"{arguments.congestion_layer} over capacity", box) for box in congested]

    # Keep the channel east of the named macros free
    # Its wires run past the macros' east edges to the core edge.
    macros = [cell["box"] for cell in layout["cells"] if fnmatch.fnmatch(cell["name"], arguments.east_of)]
    if not macros:
        fail(f"no instance matches {arguments.east_of}")
    east = (max(box[2] for box in macros), min(box[1] for box in macros), core[2] + group_radius,
            max(box[3] for box in macros))
    excluded.append((f"east of {arguments.east_of}", grow(east, group_radius)))

    # Lay out the places where a group may stand
    # Each row's centre line is sampled every two sites, and a sample is
    # kept where a group fits between the row ends and lies in no excluded
    # box.
    step = 0.96
    samples = []
    for row in rows:
        y = row[1] + layout["row_height"] / 2
        x = numpy.arange(row[0] + group_radius, row[2] - group_radius, step)
        samples.append(numpy.stack([x, numpy.full_like(x, y)], axis=1))
    samples = numpy.concatenate(samples)
    keep = numpy.ones(len(samples), dtype=bool)
    for _, box in excluded:
        keep &= ~((samples[:, 0] >= box[0]) & (samples[:, 0] <= box[2])
                  & (samples[:, 1] >= box[1]) & (samples[:, 1] <= box[3]))

    # Keep the places with room for a group
    # A group needs one and a half times its width of free sites within
    # 40 um and three rows of its place, and a gap for its widest cell within
    # 20 um and two rows, or the placer pushes that cell far away.
    site = 0.48
    row_ys = sorted({row[1] for row in rows})
    row_index = {y: index for index, y in enumerate(row_ys)}
    columns = int(round((core[2] - core[0]) / site))
    free = numpy.zeros((len(row_ys), columns), dtype=numpy.int32)
    for row in rows:
        free[row_index[row[1]], int(round((row[0] - core[0]) / site)):int(round((row[2] - core[0]) / site))] = 1
    for cell in layout["cells"]:
        if PHYSICAL.match(cell["master"]):
            continue
        box = cell["box"]
        first = max(0, int((box[0] - core[0]) / site))
        last = min(columns, int(math.ceil((box[2] - core[0]) / site - 1e-6)))
        for y, index in row_index.items():
            if box[1] - 1e-6 <= y < box[3] - 1e-6:
                free[index, first:last] = 0
    for box in layout["blockages"]:
        for y, index in row_index.items():
            if box[1] < y + layout["row_height"] - 1e-6 and y < box[3] - 1e-6:
                free[index, max(0, int((box[0] - core[0]) / site)):max(0, int(math.ceil((box[2] - core[0]) / site)))] = 0
    widest = int(math.ceil(max(sizes[master][0] for master in arguments.cells) / site - 1e-6))
    runs = numpy.zeros((len(row_ys), columns + 1), dtype=numpy.int64)
    runs[:, 1:] = free.cumsum(1)
    gaps = numpy.zeros_like(free)
    gaps[:, :columns - widest + 1] = (runs[:, widest:] - runs[:, :columns - widest + 1]) == widest

    def window_sum(grid, rows_around, width):
        prefix = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1), dtype=numpy.int64)
        prefix[1:, 1:] = grid.cumsum(0).cumsum(1)
        low_row = numpy.clip(sample_rows - rows_around, 0, grid.shape[0])
        high_row = numpy.clip(sample_rows + rows_around + 1, 0, grid.shape[0])
        low_column = numpy.clip(sample_columns - int(width / site), 0, grid.shape[1])
        high_column = numpy.clip(sample_columns + int(width / site), 0, grid.shape[1])
        return (prefix[high_row, high_column] - prefix[low_row, high_column]
                - prefix[high_row, low_column] + prefix[low_row, low_column])

    group_sites = sum(sizes[master][0] for master in arguments.cells + [arguments.tie] * tie_count) / site
    sample_rows = numpy.clip(numpy.searchsorted(numpy.array(row_ys), samples[:, 1] - layout["row_height"] / 2
                                                - 1e-3), 0, len(row_ys) - 1)
    sample_columns = numpy.round((samples[:, 0] - core[0]) / site).astype(int)
    keep &= window_sum(free, 3, 40) >= 1.5 * group_sites
    gap = window_sum(gaps, 2, 20) >= 1
    roomy = samples[keep & ~gap]
    samples = samples[keep & gap]
    print(f"spare_plan: {len(samples)} places with room for a group of {group_sites:.0f} sites"
          f" and a gap of {widest} sites")

    # Give cells that no such place reaches the places with room alone
    # Where rows are full of short runs, as at the capture channel's west
    # end of one layout, no place near has a gap for the widest cell. Places
    # with room but no gap are then taken within reach of those cells alone;
    # the placer puts their widest cell further out, and the groups' reach is
    # measured from each group's centre as placed.
    centres = numpy.array([((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2)
                           for cell in logic])
    target = arguments.reach - arguments.allowance

    def nearest(points, cells):
        distances = numpy.full(len(cells), numpy.inf)
        for first in range(0, len(cells), 2048):
            for start in range(0, len(points), 8192):
                block = (numpy.abs(cells[first:first + 2048, None, 0] - points[None, start:start + 8192, 0])
                         + numpy.abs(cells[first:first + 2048, None, 1] - points[None, start:start + 8192, 1]))
                distances[first:first + 2048] = numpy.minimum(distances[first:first + 2048], block.min(axis=1))
        return distances

    unreached = centres[nearest(samples, centres) > target] if len(samples) else centres
    if len(unreached) and len(roomy):
        added = roomy[nearest(unreached, roomy) <= target]
        samples = numpy.concatenate([samples, added])
        print(f"spare_plan: {len(unreached)} logic cells have no such place within {target:g} um; "
              f"{len(added)} places with room but no gap of {widest} sites within 20 um and two rows added near them")

    # Move each grid point to the nearest place where a group may stand
    # A point over an SRAM, the keep-out or the congested channel moves to
    # the nearest free rows within a pitch, or is dropped. Points that end up
    # within a third of a pitch of each other keep one group.
    def snap(pitch, phase):
        points = []
        for x, y in lattice(core, pitch, phase):
            distance = numpy.abs(samples[:, 0] - x) + numpy.abs(samples[:, 1] - y)
            index = int(distance.argmin())
            if distance[index] > pitch:
                continue
            place = (float(samples[index, 0]), float(samples[index, 1]))
            if all(abs(place[0] - other[0]) + abs(place[1] - other[1]) > pitch / 3 for other in points):
                points.append(place)
        return points

    def reach(points, cells):
        grid = numpy.array(points)
        distance = numpy.min(numpy.abs(cells[:, None, 0] - grid[None, :, 0])
                             + numpy.abs(cells[:, None, 1] - grid[None, :, 1]), axis=1)
        return float(distance.max()), int(distance.argmax())

    # Take the widest pitch that keeps every logic cell within reach
    # The reach is counted from a cell's centre to a group's grid point, less
    # an allowance for placing the group in free sites near its point. Each
    # pitch is tried at 16 origins, a quarter pitch apart, with every fifth
    # cell, and the best origin is then measured with all cells.
    phases = [(x / 4, y / 4) for x in range(4) for y in range(4)]
    chosen = None
    pitch = math.floor(target)
    while pitch > 20 and chosen is None:
        trials = sorted((reach(snap(pitch, phase), centres[::5])[0], phase) for phase in phases)
        worst_sampled, phase = trials[0]
        if worst_sampled <= target:
            points = snap(pitch, phase)
            worst, worst_index = reach(points, centres)
            print(f"spare_plan: pitch {pitch} um, origin {phase}, {len(points)} groups, worst reach {worst:.1f} um")
            if worst <= target:
                chosen = (pitch, phase, points, worst, worst_index)
        else:
            print(f"spare_plan: pitch {pitch} um, worst reach {worst_sampled:.1f} um at the best origin")
        pitch -= 1
    if chosen is None:
        fail("no pitch keeps the logic within reach")
    pitch, phase, points, worst, worst_index = chosen
    points.sort(key=lambda point: (point[1], point[0]))
    total = len(points) * group_size
    share = 100.0 * total / len(logic)
    print(f"spare_plan: pitch {pitch} um, {len(points)} groups, {total} cells, {share:.2f}% of"
          f" {len(logic)} placed cells; worst reach {worst:.1f} um to a grid point at"
          f" {logic[worst_index]['name']}")

    # Price the wire of a change at the reach
    # A metal-only change runs from a logic cell to a spare and back, so its
    # wire is twice the reach. The delay is the driver's table delay at the
    # wire's load plus the wire's own Elmore delay into one input.
    resistance, capacitance = arguments.wire_rc
    load_pin = library[arguments.cells[0]]["pins"]
    pin_capacitance = next(data["capacitance"] for data in load_pin.values() if data["direction"] == "input")
    wires = []
    for master in arguments.cells:
        if not re.match(r"sg13g2_(buf|inv)_", master):
            continue
        output = outputs[master][0]
        body = library[master]["pins"][output]["body"]
        related = next(pin for pin, data in library[master]["pins"].items() if data["direction"] == "input")
        rise = table(body, related, "cell_rise")
        fall = table(body, related, "cell_fall")
        for length in (0.0, arguments.reach, 2 * arguments.reach):
            load = capacitance * length + pin_capacitance
            cell_delay = max(lookup(rise, 0.1, load), lookup(fall, 0.1, load))
            wire_delay = resistance * length * (capacitance * length / 2 + pin_capacitance)
            wires.append({"driver": master, "length_um": length, "load_pf": round(load, 5),
                          "cell_ns": round(cell_delay, 4), "wire_ns": round(wire_delay, 4),
                          "total_ns": round(cell_delay + wire_delay, 4)})
    for wire in wires:
        print(f"spare_plan: {wire['driver']} into {wire['length_um']:5.0f} um of wire:"
              f" {wire['total_ns'] * 1000:5.1f} ps ({wire['wire_ns'] * 1000:.1f} ps in the wire)")

    area = sum(library[master]["area"] for master in arguments.cells) + tie_count * library[arguments.tie]["area"]
    leakage = sum(library[master]["leakage"] for master in arguments.cells) \
        + tie_count * library[arguments.tie]["leakage"]

    # Write the plan
    groups = [{"name": f"{arguments.prefix}g{index:02d}", "x": round(x, 3), "y": round(y, 3)}
              for index, (x, y) in enumerate(points)]
    plan = {
        "outline": arguments.outline, "start": arguments.def_file, "prefix": arguments.prefix,
        "reach_um": arguments.reach, "allowance_um": arguments.allowance, "pitch_um": pitch,
        "origin": list(phase),
        "grid_worst_reach_um": round(worst, 1), "grid_worst_cell": logic[worst_index]["name"],
        "cells": arguments.cells, "tie": arguments.tie, "ties_per_group": tie_count,
        "tie_inputs": [[f"{master}/{pin}" for master, pin in tie] for tie in ties],
        "max_fanout": max_fanout, "outputs": outputs,
        "group_size": group_size, "groups": groups, "cells_added": total,
        "placed_cells": len(logic), "share_pct": round(share, 2),
        "group_area_um2": round(area, 2), "group_leakage_slow": round(leakage, 1),
        "layout_kinds": dict(layout_kinds.most_common()),
        "group_kinds": group_kinds, "covered_pct": round(100.0 * covered / len(logic), 1),
        "excluded": [{"reason": reason, "box": [round(value, 2) for value in box]} for reason, box in excluded],
        "wires": wires,
    }
    json.dump(plan, open(arguments.json, "w"), indent=1)
    units = layout["units"]
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Generated by scripts/spare_plan.py for {arguments.outline}. Do not edit by hand.\n")
        tcl.write(f"set ::spare_tie {arguments.tie}\n")
        tcl.write("set ::spare_cells {" + " ".join(arguments.cells) + "}\n")
        tcl.write("set ::spare_ties {\n" + "".join(
            "    {" + " ".join(f"{master}/{pin}" for master, pin in tie) + "}\n" for tie in ties) + "}\n")
        tcl.write("set ::spare_groups {\n" + "".join(
            f"    {{{group['name']} {round(group['x'] * units)} {round(group['y'] * units)}}}\n"
            for group in groups) + "}\n")
    print(f"spare_plan: wrote {arguments.json} and {arguments.tcl}")


if __name__ == "__main__":
    main()
