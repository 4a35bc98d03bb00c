# Pin comparison of final layouts

import argparse
import re
import sys


def read_pins(path):
    """Signal pins of a DEF as name: (layer, x1, y1, x2, y2) in DEF units, and the die."""
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_pins: FAIL cannot read {path}: {error}", flush=True)
        sys.exit(1)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not units or not section:
        print(f"compare_pins: FAIL {path} has no DIEAREA, UNITS or PINS section", flush=True)
        sys.exit(1)
    pins = {}
    for entry in re.split(r"\n\s*(?=- )", section[2].strip()):
        name = re.match(r"- (\S+) ", entry)
        if not name:
            print(f"compare_pins: FAIL unparsed pin entry in {path}: {entry[:60]}", flush=True)
            sys.exit(1)
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(shapes) != 1 or not place or place[3] != "N":
            print(f"compare_pins: FAIL pin {name[1]} in {path} is not one shape placed N", flush=True)
            sys.exit(1)
        layer, *box = shapes[0]
        x, y = int(place[1]), int(place[2])
        x1, y1, x2, y2 = (int(value) for value in box)
        pins[name[1]] = (layer, x + x1, y + y1, x + x2, y + y2)
    return pins, tuple(int(value) for value in die.groups()), int(units[1])


def edge_of(box, die):
    layer, x1, y1, x2, y2 = box
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distances, key=distances.get)


one_outline = "--identical" in sys.argv[1:]
parser = argparse.ArgumentParser()
parser.add_argument("--wide", required=not one_outline, help="final DEF of the wide outline")
parser.add_argument("--narrow", required=not one_outline, help="final DEF of the narrow outline")
parser.add_argument("--identical", nargs=2, metavar=("REFERENCE", "LAYOUT"),
                    help="two final DEFs of one outline, whose pins and die must be identical")
arguments = parser.parse_args()

# Compare two layouts of one outline exactly
if one_outline:
    if arguments.wide or arguments.narrow:
        parser.error("--identical takes no --wide or --narrow")
    reference_path, layout_path = arguments.identical
    reference, reference_die, reference_units = read_pins(reference_path)
    layout, layout_die, layout_units = read_pins(layout_path)
    print(f"compare_pins: {len(reference)} pins in {reference_path}, {len(layout)} in {layout_path}", flush=True)
    failures = []
    if reference_units != layout_units:
        failures.append(f"units {reference_units} and {layout_units}")
    if reference_die != layout_die:
        failures.append(f"die {reference_die} against {layout_die}")
    for name in sorted(set(reference) - set(layout)):
        failures.append(f"{name} only in the reference")
    for name in sorted(set(layout) - set(reference)):
        failures.append(f"{name} only in the layout")
    for name in sorted(set(reference) & set(layout)):
        if layout[name] != reference[name]:
            failures.append(f"{name} {reference[name]} in the reference, {layout[name]} in the layout")
    for failure in failures[:20]:
        print(f"compare_pins: FAIL {failure}", flush=True)
    if failures:
        print(f"compare_pins: FAIL {len(failures)} differences", flush=True)
        sys.exit(1)
    left, bottom, right, top = (value / reference_units for value in reference_die)
    print(f"compare_pins: PASS {len(reference)} pins identical in layer and coordinates, "
          f"die ({left:.2f} {bottom:.2f}) ({right:.2f} {top:.2f}) um identical", flush=True)
    sys.exit(0)

wide, wide_die, wide_units = read_pins(arguments.wide)
narrow, narrow_die, narrow_units = read_pins(arguments.narrow)
print(f"compare_pins: {len(wide)} pins in {arguments.wide}, {len(narrow)} in {arguments.narrow}", flush=True)
failures = []
if wide_units != narrow_units:
    failures.append(f"units {wide_units} and {narrow_units}")
if set(wide) != set(narrow):
    failures.append(f"pins only in one: {sorted(set(wide) ^ set(narrow))[:6]}")
if wide_die[:2] != narrow_die[:2] or wide_die[3] != narrow_die[3]:
    failures.append(f"die {wide_die} against {narrow_die}: only the east edge may move")
strip = wide_die[2] - narrow_die[2]

# Compare the north, west and south pins exactly
counts = {}
for name in sorted(set(wide) & set(narrow)):
    side = edge_of(wide[name], wide_die)
    counts[side] = counts.get(side, 0) + 1
    if edge_of(narrow[name], narrow_die) != side:
        failures.append(f"{name} moves from the {side} edge to the {edge_of(narrow[name], narrow_die)} edge")
    elif side != "east" and narrow[name] != wide[name]:
        failures.append(f"{name} {wide[name]} moved to {narrow[name]}")
    elif side == "east":
        layer, x1, y1, x2, y2 = wide[name]
        if narrow[name] != (layer, x1 - strip, y1, x2 - strip, y2):
            failures.append(f"east pin {name} {wide[name]} is at {narrow[name]}, not {strip} units west at the same height")

# Compare the order along the east edge
east = [name for name in wide if edge_of(wide[name], wide_die) == "east"]
wide_order = sorted(east, key=lambda name: wide[name][2])
narrow_order = sorted(east, key=lambda name: narrow[name][2])
if wide_order != narrow_order:
    failures.append("east pins change their order")

print(f"compare_pins: {counts} pins by edge in the wide outline, east edge {strip / wide_units:.2f} um further west",
      flush=True)
for failure in failures[:20]:
    print(f"compare_pins: FAIL {failure}", flush=True)
if failures:
    print(f"compare_pins: FAIL {len(failures)} differences", flush=True)
    sys.exit(1)
print("compare_pins: PASS north, west and south pins identical, east pins in the same order and at the same heights",
      flush=True)
