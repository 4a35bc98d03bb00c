# Pin comparison of final layouts

import argparse
import re
import sys

from abstract_record import GENERATED, Unreadable, read_def, read_record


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


# Read every pin of a layout, or of the record of a released one
def read_layout(path):
    try:
        with open(path, errors="replace") as file:
            first = file.readline()
        return read_record(path) if first.startswith(GENERATED) else read_def(path)
    except (OSError, Unreadable) as error:
        print(f"compare_pins: FAIL {error}", flush=True)
        sys.exit(1)


one_outline = "--identical" in sys.argv[1:]
parser = argparse.ArgumentParser()
parser.add_argument("--wide", required=not one_outline, help="final DEF of the wide outline")
parser.add_argument("--narrow", required=not one_outline, help="final DEF of the narrow outline")
parser.add_argument("--identical", nargs=2, metavar=("REFERENCE", "LAYOUT"),
                    help="the record or final DEF of a released layout and a final DEF of the same outline, "
                         "whose pins and die must be identical")
arguments = parser.parse_args()

# Compare a layout with a release of its outline exactly
# Every pin counts here, the supply pins with all their shapes.
if one_outline:
    if arguments.wide or arguments.narrow:
        parser.error("--identical takes no --wide or --narrow")
    reference_path, layout_path = arguments.identical
    reference = read_layout(reference_path)
    layout = read_layout(layout_path)
    print(f"compare_pins: {len(reference['pins'])} pins in {reference_path}, {len(layout['pins'])} in {layout_path}",
          flush=True)
    failures = []
    if reference["units"] != layout["units"]:
        failures.append(f"units {reference['units']} and {layout['units']}")
    if reference["die"] != layout["die"]:
        failures.append(f"die {reference['die']} against {layout['die']}")
    for name in sorted(set(reference["pins"]) - set(layout["pins"])):
        failures.append(f"{name} only in the reference")
    for name in sorted(set(layout["pins"]) - set(reference["pins"])):
        failures.append(f"{name} only in the layout")
    for name in sorted(set(reference["pins"]) & set(layout["pins"])):
        before, after = reference["pins"][name], layout["pins"][name]
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            failures.append(f"{name} is {before['direction']} {before['use']} in the reference, "
                            f"{after['direction']} {after['use']} in the layout")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            shown = [f"{len(shapes)} shapes" if len(shapes) > 2 else " ".join(map(str, shapes))
                     for shapes in (sorted(before["shapes"]), sorted(after["shapes"]))]
            failures.append(f"{name} {shown[0]} in the reference, {shown[1]} in the layout")
    for failure in failures[:20]:
        print(f"compare_pins: FAIL {failure}", flush=True)
    if failures:
        print(f"compare_pins: FAIL {len(failures)} differences", flush=True)
        sys.exit(1)
    left, bottom, right, top = (value / reference["units"] for value in reference["die"])
    supply = sum(pin["use"] in ("POWER", "GROUND") for pin in reference["pins"].values())
    print(f"compare_pins: PASS {len(reference['pins'])} pins ({supply} supply) identical in direction, layer and "
          f"coordinates, die ({left:.2f} {bottom:.2f}) ({right:.2f} {top:.2f}) um identical", flush=True)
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
