# Hand-off view check

import argparse
import csv
import filecmp
import hashlib
import json
import os
import re
import sys
from collections import Counter

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}
SUPPLY_NET = {"POWER": "VDD", "GROUND": "VSS"}
# Coordinates are compared in integer nm
DBU = 1000
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_handoff {name}: {'PASS' if passed else 'FAIL'} {detail}", flush=True)


def read_text(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        report("input", False, f"missing or empty {path}")
        return None
    with open(path, errors="replace") as file:
        return file.read()


def compare_ports(name, found, ports):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    turned = sorted(port for port in set(found) & set(ports) if found[port] != ports[port])
    report(name, not (missing or extra or turned),
           f"{len(found)} pins; missing {missing[:4]}, extra {extra[:4]}, direction differs {turned[:4]}")


def first_value(text):
    return float(re.search(r'values\s*\(\s*"([-0-9.e]+)', text).group(1))


def timing_group(pin_text, kind):
    match = re.search(r"timing_type : " + kind + r";.*?\n      \}", pin_text, re.S)
    return match.group(0) if match else None


def liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return ""
    end = text.find('\n    pin("', start + 1)
    return text[start:end if end > 0 else len(text)]


def nm(value):
    return round(float(value) * DBU)


def region(boxes):
    shapes = db.Region()
    for box in boxes:
        shapes.insert(db.Box(*box))
    return shapes.merged()


def describe(shapes):
    box = shapes.bbox()
    return (f"{shapes.area() / DBU ** 2:.3f} um2 within ({box.left / DBU:g} {box.bottom / DBU:g}) "
            f"({box.right / DBU:g} {box.top / DBU:g})")


def read_layers(path):
    text = read_text(path)
    if text is None:
        return {}
    return {name: kind for name, kind in re.findall(r"^LAYER (\S+)\s+TYPE\s+(\w+)\s*;", text, re.M)
            if kind in ("ROUTING", "CUT", "MASTERSLICE")}


def read_lef_macro(text):
    macro = {"size": None, "pins": {}, "obstructions": {}, "unparsed": []}
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if match:
        macro["size"] = (nm(match.group(1)), nm(match.group(2)))
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in re.findall(r"^\s*(?:LAYER|RECT|POLYGON|VIA).*$", body, re.M):
            words = line.split()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer:
                shapes.append((layer, tuple(nm(value) for value in words[1:5])))
            else:
                macro["unparsed"].append(line.strip())
        macro["pins"][name] = {"direction": direction.group(1).lower() if direction else None, "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    layer = None
    for line in (obstruction.group(1).splitlines() if obstruction else []):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
            macro["obstructions"].setdefault(layer, [])
        elif words[0] == "RECT" and len(words) == 6 and layer:
            macro["obstructions"][layer].append(tuple(nm(value) for value in words[1:5]))
        else:
            macro["unparsed"].append(line.strip())
    return macro


def read_def_layout(path):
    text = read_text(path)
    if text is None:
        return None
    layout = {"pins": {}, "unparsed": [], "keepout": None}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        return layout | {"die": None}
    scale = DBU / int(units.group(1))
    layout["die"] = tuple(round(int(value) * scale) for value in die.groups())
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    for entry in re.split(r"^    - ", pins.group(1) if pins else "", flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or place.group(3) != "N" or re.search(r"\+ (POLYGON|VIA|MASK)\b", port):
                layout["unparsed"].append(f"pin {name}")
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in layers:
                shapes.append((layer, tuple(round(value * scale) for value in
                                            (x + int(x1), y + int(y1), x + int(x2), y + int(y2)))))
        layout["pins"][name] = {"direction": direction.group(1).lower() if direction else None, "shapes": shapes}
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    for x1, y1, x2, y2 in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;",
                                     blockages.group(1) if blockages else ""):
        box = tuple(round(int(value) * scale) for value in (x1, y1, x2, y2))
        if box[:2] == layout["die"][:2]:
            layout["keepout"] = box
    return layout


def read_def_spares(path, prefix):
    """Spare places as name: (cell, x_um, y_um, orient), every component's
    master and every net's connections, from the DEF."""
    text = read_text(path)
    if text is None:
        return None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets_section:
        return None
    spares = {}
    masters = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);\s*$", components.group(1), re.M | re.S):
        masters[name] = master
        if name.startswith(prefix):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            spares[name] = (master, nm(int(place.group(1)) / int(units.group(1))),
                            nm(int(place.group(2)) / int(units.group(1))), place.group(3)) if place else None

    # Read each net's pins up to its first property
    nets = {}
    name = None
    for line in nets_section.group(1).splitlines():
        if line.startswith("    - "):
            fields = line.split(None, 2)
            name = fields[1]
            nets[name] = []
            line = fields[2] if len(fields) > 2 else ""
        elif name is None:
            continue
        head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
        nets[name] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        if len(head) > 1 or line.rstrip().endswith(";"):
            name = None
    return {"places": spares, "masters": masters, "nets": nets}


def file_hash(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def read_cell_pins(paths):
    """Direction and use of every pin of the cell LEFs."""
    pins = {}
    for path in paths:
        text = read_text(path)
        if text is None:
            return None
        for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            pins[master] = {}
            for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION (\w+)\s*;", pin, re.M)
                use = re.search(r"^\s*USE (\w+)\s*;", pin, re.M)
                pins[master][name] = (direction.group(1).lower() if direction else None,
                                      use.group(1) if use else "SIGNAL")
    return pins


def read_netlist(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = {"module": None, "ports": [], "declarations": set(), "assigns": [], "instances": {}, "unparsed": []}
    statement = []
    for token in tokens:
        if token == "endmodule":
            continue
        if token != ";":
            statement.append(token)
            continue
        read_statement(netlist, statement)
        statement = []
    if statement:
        netlist["unparsed"].append(" ".join(statement[:8]))
    return netlist


def read_statement(netlist, words):
    if not words:
        return
    keyword = words[0]
    if keyword == "module":
        if netlist["module"] is not None:
            netlist["unparsed"].append(f"second module {words[1]}")
        netlist["module"] = words[1]
        netlist["ports"] = [word for word in words[3:-1] if word != ","]
    elif keyword in ("input", "output", "inout", "wire"):
        width = ""
        names = words[1:]
        if names and names[0] == "[":
            end = names.index("]")
            width = "".join(names[:end + 1])
            names = names[end + 1:]
        for name in names:
            if name != ",":
                netlist["declarations"].add((keyword, width, name))
    elif keyword == "assign":
        netlist["assigns"].append(" ".join(words[1:]))
    elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
        connections = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                netlist["unparsed"].append(" ".join(words[:8]))
                return
            pin = words[index + 1].lstrip("\\")
            depth = 0
            end = index + 2
            while end < len(words):
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            if end >= len(words) - 1:
                netlist["unparsed"].append(" ".join(words[:8]))
                return
            connections[pin] = " ".join(words[index + 3:end])
            index = end + 1
        netlist["instances"][words[1]] = (words[0], connections)
    else:
        netlist["unparsed"].append(" ".join(words[:8]))


def check_supply_netlist(plain, powered, supply_pins):
    differences = []
    if plain["unparsed"] or powered["unparsed"]:
        differences.append(f"unparsed {(plain['unparsed'] + powered['unparsed'])[:2]}")
    if powered["module"] != "tical" or plain["module"] != "tical":
        differences.append(f"modules {plain['module']} and {powered['module']}")
    if [port for port in powered["ports"] if port not in SUPPLIES] != plain["ports"]:
        differences.append("port lists")
    if {entry for entry in powered["declarations"] if entry[2] not in SUPPLIES} != plain["declarations"]:
        differences.append("declarations")
    if ({("inout", "", name) for name in SUPPLIES} - powered["declarations"]
            or any(entry[2] in SUPPLIES for entry in plain["declarations"])):
        differences.append("supply ports")
    if powered["assigns"] != plain["assigns"]:
        differences.append("assignments")
    if set(powered["instances"]) != set(plain["instances"]):
        names = set(powered["instances"]) ^ set(plain["instances"])
        differences.append(f"{len(names)} instances in one netlist only, such as {sorted(names)[:2]}")
    tied = 0
    for name in sorted(set(powered["instances"]) & set(plain["instances"])):
        master, connections = powered["instances"][name]
        if master not in supply_pins:
            differences.append(f"no LEF for {master}")
            break
        supplies = supply_pins[master]
        signals = {pin: net for pin, net in connections.items() if pin not in supplies}
        if (master, signals) != plain["instances"][name]:
            differences.append(f"connections of {name}")
            break
        wrong = [pin for pin, use in supplies.items() if connections.get(pin) != SUPPLY_NET[use]]
        if wrong:
            differences.append(f"supply pins {wrong} of {name}")
            break
        tied += len(supplies)
    if any(net.strip("\\ ") in SUPPLIES for _, connections in plain["instances"].values()
           for net in connections.values()):
        differences.append("supply nets in tical.v")
    return differences, tied


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--lef", help="abstract to check, tical.lef of the views unless given")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--signoff-report", required=True)
parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--keepout", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--open-below", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--cell-lefs", nargs="+", required=True)
parser.add_argument("--wide-lef")
parser.add_argument("--east-strip", type=float)
parser.add_argument("--spare-prefix", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--synth-rtl", required=True)
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--clk-period", type=float, help="clk period of the speed grade in ns")
parser.add_argument("--default-period", type=float, help="clk period that the constraints fall back to in ns")
args = parser.parse_args()
views = args.views
if bool(args.wide_lef) != (args.east_strip is not None):
    parser.error("--wide-lef and --east-strip go together")
if args.default_period is not None and args.clk_period is None:
    parser.error("--default-period needs --clk-period")

# Read the die, the keep-out and the pins of the layout
print(f"check_handoff: reading {args.def_file}", flush=True)
layout = read_def_layout(args.def_file)
if layout is None or layout["die"] is None:
    report("layout", False, f"no die in {args.def_file}")
    sys.exit(1)
die = layout["die"]
die_size = (die[2] - die[0], die[3] - die[1])
def_pins = {name: pin["direction"] for name, pin in layout["pins"].items() if name not in SUPPLIES}
report("layout", die[:2] == (0, 0) and bool(def_pins) and not layout["unparsed"],
       f"die ({die[0] / DBU:g} {die[1] / DBU:g}) ({die[2] / DBU:g} {die[3] / DBU:g}) um, {len(def_pins)} signal pins"
       + (f", unparsed {layout['unparsed'][:3]}" if layout["unparsed"] else ""))

# Hold the layout to the outline and the keep-out of the flow settings
outline = tuple(nm(value) for value in args.outline)
report("outline", die_size == outline,
       f"die {die_size[0] / DBU:g} x {die_size[1] / DBU:g} um against the outline "
       f"{outline[0] / DBU:g} x {outline[1] / DBU:g} um")
keepout = (die[0], die[1], die[0] + nm(args.keepout[0]), die[1] + nm(args.keepout[1]))
keepout_region = region([keepout])
blocked = layout["keepout"]
reach = f"reaches ({blocked[2] / DBU:g} {blocked[3] / DBU:g}) um" if blocked else "is missing"
report("layout keep-out", blocked is not None and (keepout_region - region([blocked])).is_empty(),
       f"the placement blockage at the die origin {reach}, the keep-out is "
       f"{args.keepout[0]:g} x {args.keepout[1]:g} um")
layers = read_layers(args.tech_lef)
layer_order = list(layers)
if args.open_below not in layers:
    report("layers", False, f"no layer {args.open_below} in {args.tech_lef}")
    sys.exit(1)
below = set(layer_order[:layer_order.index(args.open_below)])

# Read the top's ports from the netlist
ports = {}
netlist_text = read_text(os.path.join(views, "tical.v"))
netlist = read_netlist(netlist_text) if netlist_text is not None else None
if netlist is not None:
    for direction, width, name in netlist["declarations"]:
        if direction == "wire":
            continue
        bits = re.fullmatch(r"\[(\d+):(\d+)\]", width)
        if bits:
            low, high = sorted((int(bits.group(1)), int(bits.group(2))))
            ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
        else:
            ports[name] = direction
    compare_ports("netlist", ports, def_pins)

# Hold the netlist with supplies to the proved one
# The equivalence checker takes no supply pins on the cells, so tical.pg.v is
# covered by the proof of tical.v when both hold the same instances with the
# same signal connections, and every supply pin is tied to its own rail.
powered_text = read_text(os.path.join(views, "tical.pg.v"))
cell_pins = read_cell_pins(args.cell_lefs)
supply_pins = None if cell_pins is None else {
    master: {name: use for name, (_, use) in pins.items() if use in SUPPLY_NET} for master, pins in cell_pins.items()}
if netlist is not None and powered_text is not None and supply_pins is not None:
    differences, tied = check_supply_netlist(netlist, read_netlist(powered_text), supply_pins)
    report("netlist with supplies", not differences,
           f"tical.pg.v differs from tical.v in {', '.join(differences)}" if differences else
           f"tical.pg.v holds the {len(netlist['instances'])} instances of tical.v with the same signal "
           f"connections and {tied} supply pins tied to VDD and VSS")

# Check the GDS against the die and the keep-out
gds_path = os.path.join(views, "tical.gds")
layer_map = read_text(args.layer_map)
if os.path.isfile(gds_path) and layer_map is not None:
    print(f"check_handoff: reading {gds_path}", flush=True)
    gds = db.Layout()
    gds.read(gds_path)
    tops = gds.top_cells()
    top = tops[0] if tops else gds.create_cell("empty")
    box = top.bbox()
    scale = gds.dbu * DBU
    gds_box = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    report("gds", len(tops) == 1 and top.name == "tical" and gds_box == die,
           f"top cells {[cell.name for cell in tops]}, ({gds_box[0] / DBU:g} {gds_box[1] / DBU:g}) "
           f"({gds_box[2] / DBU:g} {gds_box[3] / DBU:g}) um")
    mapped = re.findall(r"^(\w+)\s+\S+\s+(\d+)\s+\d+\s*$", layer_map, re.M)
    numbers = {int(number) for name, number in mapped if name in below}
    gds_keepout = db.Box(*(round(value / scale) for value in keepout))
    drawn = []
    unmapped = []
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        inside = db.Region(top.begin_shapes_rec_touching(index, gds_keepout)) & db.Region(gds_keepout)
        if inside.is_empty():
            continue
        entry = f"{info.layer}/{info.datatype} {describe(inside.transformed(db.ICplxTrans(scale)))}"
        if info.layer in numbers:
            drawn.append(entry)
        elif info.layer not in {int(number) for _, number in mapped}:
            unmapped.append(entry)
    report("gds keep-out", bool(numbers) and not drawn,
           f"{', '.join(drawn[:4])} drawn inside" if drawn else
           f"nothing on the {len(numbers)} layers below {args.open_below} (GDS "
           f"{', '.join(str(number) for number in sorted(numbers))}) inside the keep-out")
    if unmapped:
        print(f"check_handoff: device layers inside the keep-out: {'; '.join(unmapped)}", flush=True)
else:
    report("input", False, f"missing {gds_path}")

# Check the abstract against the die and the pins of the layout
lef_path = args.lef or os.path.join(views, "tical.lef")
lef_text = read_text(lef_path)
lef = read_lef_macro(lef_text) if lef_text is not None else None
if lef is not None:
    print(f"check_handoff: reading {lef_path}", flush=True)
    size = lef["size"]
    report("lef size", size == die_size, f"SIZE {size[0] / DBU:g} BY {size[1] / DBU:g} against the die"
           if size else "no SIZE")
    report("lef syntax", "MACRO tical\n" in lef_text and not lef["unparsed"],
           f"unparsed {lef['unparsed'][:3]}" if lef["unparsed"] else "macro tical, every pin and obstruction read")
    lef_pins = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in SUPPLIES}
    compare_ports("lef pins", lef_pins, ports)
    moved = sorted(name for name in set(lef["pins"]) & set(layout["pins"])
                   if sorted(lef["pins"][name]["shapes"]) != sorted(layout["pins"][name]["shapes"]))
    report("lef pin shapes", set(lef["pins"]) == set(layout["pins"]) and not moved,
           f"{len(lef['pins'])} pins, shapes differ from the DEF on {moved[:4]}" if moved else
           f"{len(lef['pins'])} pins with the DEF's shapes")
    supplies = {name: sorted({layer for layer, _ in lef["pins"].get(name, {"shapes": []})["shapes"]})
                for name in sorted(SUPPLIES)}
    report("lef supplies", all(layers == ["TopMetal1"] for layers in supplies.values()), f"layers {supplies}")
    obstructions = lef["obstructions"]
    report("lef obstructions", bool(obstructions), f"layers {', '.join(obstructions)}")
    with_antenna = sum("ANTENNA" in body for name, body in
                       re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", lef_text, re.M | re.S) if name not in SUPPLIES)
    print(f"check_handoff: the abstract gives antenna areas on {with_antenna} of {len(lef_pins)} signal pins",
          flush=True)

    # Hold the abstract's keep-out open below Metal5 and closed above
    die_region = region([die])
    outside = die_region - keepout_region
    open_layers = [layer for layer in layer_order if layer in below and layer in obstructions]
    intruding = []
    for layer in [layer for layer in layer_order if layer in below]:
        shapes = region(obstructions.get(layer, [])) & keepout_region
        pins = region([box for pin in lef["pins"].values() for shape_layer, box in pin["shapes"]
                       if shape_layer == layer]) & keepout_region
        if not shapes.is_empty():
            intruding.append(f"{layer} obstruction {describe(shapes)}")
        if not pins.is_empty():
            intruding.append(f"{layer} pin {describe(pins)}")
    report("lef keep-out open", not intruding,
           "; ".join(intruding) if intruding else
           f"no obstruction or pin below {args.open_below} inside ({keepout[2] / DBU:g} {keepout[3] / DBU:g}) um"
           f" on {', '.join(open_layers)}")
    gaps = [layer for layer in open_layers if not (outside - region(obstructions[layer])).is_empty()]
    report("lef outside keep-out", bool(open_layers) and not gaps,
           f"open outside the keep-out on {', '.join(gaps)}" if gaps else
           f"{', '.join(open_layers)} closed over the rest of the die")
    used = [layer for layer in layer_order
            if layer in obstructions or any(shape_layer == layer for pin in lef["pins"].values()
                                            for shape_layer, _ in pin["shapes"])]
    closed = [layer for layer in layer_order[layer_order.index(args.open_below):layer_order.index(used[-1]) + 1]
              if layers[layer] == "ROUTING"] if used else []
    uncovered = [layer for layer in closed if not (die_region - region(obstructions.get(layer, []))).is_empty()]
    report("lef keep-out closed", bool(closed) and not uncovered,
           f"{', '.join(uncovered)} leave part of the die open" if uncovered else
           f"{', '.join(closed)} closed over the whole die, keep-out included")

# Compare the pins with those of the wide outline
# The north, west and south pins stay where they are, and the east pins keep
# their heights on the moved east edge.
if args.wide_lef and lef is not None:
    wide_text = read_text(args.wide_lef)
    if wide_text is not None:
        wide = read_lef_macro(wide_text)
        strip = nm(args.east_strip)
        expected_size = (wide["size"][0] - strip, wide["size"][1]) if wide["size"] else None
        report("outline against the wide one", lef["size"] is not None and lef["size"] == expected_size,
               f"SIZE {lef['size'][0] / DBU:g} BY {lef['size'][1] / DBU:g}, the wide one less "
               f"{args.east_strip:g} um" if lef["size"] else "no SIZE")
        mismatched = []
        east = 0
        for name, pin in sorted(wide["pins"].items()):
            if name in SUPPLIES:
                continue
            shapes = []
            for layer, (x1, y1, x2, y2) in pin["shapes"]:
                if wide["size"] and x2 == wide["size"][0]:
                    shapes.append((layer, (x1 - strip, y1, x2 - strip, y2)))
                    east += 1
                else:
                    shapes.append((layer, (x1, y1, x2, y2)))
            if sorted(shapes) != sorted(lef["pins"].get(name, {"shapes": []})["shapes"]):
                mismatched.append(name)
        report("pins against the wide outline", not mismatched,
               f"{len(mismatched)} pins differ, such as {mismatched[:4]}" if mismatched else
               f"every signal pin in place, {east} of them moved with the east edge")

# Hold the spare-cell list to the layout
# Every spare of the DEF must be listed with its cell, place and group, and
# the list must hold nothing else. A list of a metal-only release adds the
# release that used each spare and the net that it drives.
spare_text = read_text(os.path.join(views, "tical_spares.csv"))
def_layout = read_def_spares(args.def_file, args.spare_prefix)
header = ["instance", "cell", "x_um", "y_um", "orient", "group"]
use_header = header + ["used", "drives"]
if spare_text is not None and def_layout is not None:
    def_spares = def_layout["places"]
    rows = list(csv.reader(spare_text.splitlines()))
    columns = rows[0] if rows and rows[0] in (header, use_header) else None
    listed = {}
    uses = {}
    groups = set()
    wrong = []
    for row in rows[1:]:
        fits = columns is not None and len(row) == len(columns)
        group = re.match(rf"({re.escape(args.spare_prefix)}g\d+)_", row[0]) if fits else None
        try:
            place = (row[1], nm(row[2]), nm(row[3]), row[4])
        except (IndexError, ValueError):
            place = None
        use = tuple(row[6:8]) if fits and columns == use_header else ("", "")
        named = use == ("", "") or (re.fullmatch(r"\d+(\.\d+)+", use[0]) and use[1])
        if place is None or group is None or row[5] != group.group(1) or row[0] in listed or not named:
            wrong.append(f"row {','.join(row)[:60]}")
            continue
        listed[row[0]] = place
        uses[row[0]] = use
        groups.add(row[5])
    missing = sorted(set(def_spares) - set(listed))
    extra = sorted(set(listed) - set(def_spares))
    moved = sorted(name for name in set(def_spares) & set(listed) if def_spares[name] != listed[name])
    report("spare list", bool(listed) and columns is not None and not (wrong or missing or extra or moved),
           f"{len(listed)} spares in {len(groups)} groups listed against {len(def_spares)} in the DEF; "
           f"header {rows[:1] if columns is None else 'with' if columns == use_header else 'without'} "
           f"the used columns, unread {wrong[:3]}, unlisted {missing[:3]}, not in the DEF {extra[:3]}, "
           f"cell or place differs {moved[:3]}")

    # Hold each spare's use to its wiring in the DEF
    # A used spare must take every input from a net that the design drives
    # and drive its listed net, which the design loads, alone. A free spare
    # must neither be driven by the design nor drive it, so a spare wired in
    # without being listed fails. Ties count as free, since they feed spares
    # only, and used spares count as design.
    masters = def_layout["masters"]
    pin_net = {(instance, pin): net for net, pins in def_layout["nets"].items() for instance, pin in pins}
    port_direction = {name: pin["direction"] for name, pin in layout["pins"].items()}
    free = {name for name, use in uses.items() if not use[0]}

    def direction(instance, pin):
        if instance == "PIN":
            return {"input": "output", "output": "input"}.get(port_direction.get(pin.replace("\\", "")))
        return (cell_pins or {}).get(masters.get(instance), {}).get(pin, (None, None))[0]

    def design(instance):
        return instance == "PIN" or instance not in free

    misused = []
    wired = []
    used_text = []
    for name, (release, drives) in sorted(uses.items()):
        master = masters.get(name)
        if cell_pins is None or master not in cell_pins:
            misused.append(f"no LEF for {master} ({name})")
            continue
        signals = {pin: kind for pin, (kind, use) in sorted(cell_pins[master].items()) if use not in SUPPLY_NET}
        inputs = [pin for pin, kind in signals.items() if kind == "input"]
        outputs = [pin for pin, kind in signals.items() if kind == "output"]
        others = {pin: [(instance, other) for instance, other in def_layout["nets"].get(pin_net.get((name, pin)), [])
                        if (instance, other) != (name, pin)] for pin in inputs + outputs}
        if not release:
            reached = [f"{instance}/{other}" for pin in inputs for instance, other in others[pin]
                       if design(instance) and direction(instance, other) == "output"]
            reached += [f"{instance}/{other}" for pin in outputs for instance, other in others[pin]
                        if design(instance) and direction(instance, other) == "input"]
            if reached:
                wired.append(f"{name} is listed free but connects to {', '.join(reached[:2])}")
            continue
        for pin in inputs:
            net = pin_net.get((name, pin))
            if not any(design(instance) and direction(instance, other) == "output" for instance, other in others[pin]):
                misused.append(f"{name}/{pin} is on {net or 'no net'}, which the design does not drive")
        driven = [pin_net.get((name, pin)) for pin in outputs]
        loads = [(instance, other) for pin in outputs for instance, other in others[pin]
                 if design(instance) and direction(instance, other) == "input"]
        drivers = [f"{instance}/{other}" for pin in outputs for instance, other in others[pin]
                   if direction(instance, other) == "output"]
        if " ".join(net or "no net" for net in driven) != drives:
            misused.append(f"{name} drives {' '.join(net or 'no net' for net in driven)}, listed {drives}")
        elif not loads:
            misused.append(f"{name} drives {drives}, which the design does not load")
        elif drivers:
            misused.append(f"{name} shares {drives} with {', '.join(drivers[:2])}")
        used_text.append(f"{name} in {release} drives {drives} ({len(loads)} loads)")
    misused += wired
    report("spare use", cell_pins is not None and not misused,
           "; ".join(misused[:4]) if misused else
           f"{len(used_text)} used: {'; '.join(used_text) or 'none'}, the other {len(free)} reach no design net")
elif def_layout is None:
    report("spare list", False, f"no COMPONENTS or NETS in {args.def_file}")

# Check each corner's timing model and parasitics
for corner in args.corners:
    liberty = read_text(os.path.join(views, f"tical_{corner}.lib"))
    if liberty is not None:
        voltage = float(re.search(r"_(\d+)p(\d+)V", corner).group(0)[1:-1].replace("p", "."))
        temperature = float(re.search(r"_(m?\d+)C$", corner).group(1).replace("m", "-"))
        condition = re.search(r"operating_conditions \((\w+)\) \{\s*process : [-0-9.]+;\s*"
                              r"temperature : ([-0-9.]+);\s*voltage : ([-0-9.]+);", liberty)
        named = (condition is not None and condition.group(1) == corner
                 and float(condition.group(2)) == temperature and float(condition.group(3)) == voltage
                 and f"default_operating_conditions : {corner};" in liberty)
        report(f"{corner} conditions", named, f"{voltage} V, {temperature} C" if named else "not named")
        cell = re.search(r'cell \("(\w+)"\) \{\s*area : ([0-9.]+);', liberty)
        die_area = die_size[0] * die_size[1] / DBU ** 2
        report(f"{corner} cell", cell is not None and cell.group(1) == "tical"
               and abs(float(cell.group(2)) - die_area) < 0.01,
               f"cell {cell.group(1)}, area {cell.group(2)} um2 against the die's {die_area:.3f}"
               if cell else "no cell with an area")
        leakage = re.search(r'cell \("tical"\) \{[^{}]*?cell_leakage_power : ([-0-9.eE+]+);', liberty)
        unit = re.search(r"leakage_power_unit : \"?(\w+)\"?;", liberty)
        report(f"{corner} leakage", leakage is not None and unit is not None and float(leakage.group(1)) > 0,
               f"cell_leakage_power {leakage.group(1)} x {unit.group(1) if unit else 'no unit'}"
               if leakage else "no cell_leakage_power on the cell tical")
        lib_pins = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', liberty))
        compare_ports(f"{corner} liberty pins", lib_pins, ports)
        sample = liberty_pin(liberty, "smp_data[0]")
        setup = timing_group(sample, "setup_rising")
        hold = timing_group(sample, "hold_rising")
        output = timing_group(liberty_pin(liberty, "coef_data[0]"), "rising_edge")
        tree = timing_group(liberty_pin(liberty, "clk"), "max_clock_tree_path")
        if setup and hold and output and tree:
            print(f"check_handoff: {corner} {liberty.count('timing()')} arcs; smp_data[0] setup "
                  f"{first_value(setup):.3f} ns, hold {first_value(hold):.3f} ns; coef_data[0] clock to output "
                  f"{first_value(output):.3f} ns; clk tree {first_value(tree):.3f} ns", flush=True)
        else:
            report(f"{corner} sample arcs", False, "smp_data[0], coef_data[0] or the clk tree has no arc")
    spef = read_text(os.path.join(views, f"tical_{corner}.spef"))
    if spef is not None:
        header = spef[:2000]
        unit = re.search(r"\*C_UNIT\s+(\S+)", header)
        report(f"{corner} spef", '*DESIGN "tical"' in header,
               f"design tical, capacitance unit {unit.group(1) if unit else '?'} pF")

# Hold the sign-off's parasitics to this layout
signoff = read_text(args.signoff_report)
if signoff is not None:
    run = json.loads(signoff)
    report("parasitics source", file_hash(args.def_file) in run.get("inputs", {}).values(),
           f"the sign-off run ({run.get('verdict')}) read this DEF")

# Check the constraints of both modes
constraints = {}
for mode in ("func", "shift"):
    sdc = read_text(os.path.join(views, f"tical_{mode}.sdc"))
    if sdc is not None:
        constraints[mode] = sdc
        clocks = dict(re.findall(r"create_clock -name (\w+) -period ([0-9.]+)", sdc))
        report(f"{mode} sdc", set(clocks) == {"clk", "ring_clk"},
               ", ".join(f"{name} {period} ns" for name, period in sorted(clocks.items())))

# Hold the constraints and models to the grade's clk period
# The functional clk period, every set_max_delay (crossings and resets, in
# both modes) and the mid-cycle scan input delays follow the period. A view
# that was written from constraints read without the grade's period carries
# the default one instead, which is searched for as a number.
if args.clk_period is not None:
    period = args.clk_period

    def same(value, expected):
        return abs(value - expected) < 5e-5

    def numbers_equal(text, expected):
        return sum(same(float(word), expected) for word in re.findall(r"(?<![\w.])\d+\.\d+(?![\w.])", text))

    stale_values = []
    if args.default_period is not None and not same(args.default_period, period):
        stale_values = [args.default_period, args.default_period / 2]
    wrong = Counter()
    bounds = 0
    handshake_bounds = []
    scan_delays = 0
    for mode, sdc in sorted(constraints.items()):
        for line in sdc.replace("\\\n", " ").splitlines():
            words = line.split()
            if not words:
                continue
            if mode == "func" and words[:3] == ["create_clock", "-name", "clk"]:
                value = float(re.search(r"-period ([0-9.]+)", line).group(1))
                if not same(value, period):
                    wrong[f"func clk period {value:g}"] += 1
            elif words[0] == "set_max_delay" and re.search(r" -to \[get_(cells|pins) ", line):
                handshake_bounds.append((mode, float(words[-1])))
            elif words[0] == "set_max_delay":
                bounds += 1
                if not same(float(words[-1]), period):
                    wrong[f"{mode} set_max_delay at {float(words[-1]):g}"] += 1
            elif (mode == "func" and words[0] == "set_input_delay" and "-min" not in words
                  and re.search(r"get_ports \{scan_(en|in\[\d+\])\}", line)):
                scan_delays += 1
                if not same(float(words[1]), period / 2):
                    wrong[f"func scan input delay at {float(words[1]):g}"] += 1
        for value in stale_values:
            if numbers_equal(sdc, value):
                wrong[f"{value:g} as a number in the {mode} sdc"] += numbers_equal(sdc, value)
    if "func" not in constraints or "shift" not in constraints:
        wrong["an sdc missing"] += 1
    elif not bounds or not scan_delays:
        wrong[f"{bounds} set_max_delay and {scan_delays} scan input delays found"] += 1
    searched = f"; no {' or '.join(f'{value:g}' for value in stale_values)}" if stale_values else ""

    # Hold the two handshake bounds to one value below the period, in func alone
    handshake_values = sorted({value for _, value in handshake_bounds})
    if [mode for mode, _ in handshake_bounds] != ["func", "func"] or len(handshake_values) != 1:
        wrong[f"handshake bounds {handshake_bounds}, expected two equal ones in func"] += 1
    elif not 0 < handshake_values[0] < period:
        wrong[f"handshake bound {handshake_values[0]:g} not below the period"] += 1
    else:
        searched += f"; both handshake synchronizers at {handshake_values[0]:g} ns in func"
    report("sdc clock period", not wrong,
           f"{', '.join(f'{count} x {item}' for item, count in wrong.items())} against clk at {period:g} ns"
           if wrong else
           f"func clk {period:g} ns, {bounds} set_max_delay at {period:g} ns in both modes and {scan_delays} "
           f"scan input delays at {period / 2:g} ns{searched}")

    # Hold each model's minimum clk period to the grade's period
    # The model's minimum_period is the shortest clk period that the block's
    # register paths allow. The models hold no other trace of the period, so
    # this and the search for the default period are all that tie them to it.
    periods = []
    faults = []
    for corner in args.corners:
        path = os.path.join(views, f"tical_{corner}.lib")
        liberty = read_text(path) if os.path.isfile(path) else None
        if liberty is None:
            continue
        group = timing_group(liberty_pin(liberty, "clk"), "minimum_period")
        if group is None:
            faults.append(f"{corner} gives no minimum_period on clk")
            continue
        minimum = first_value(group)
        periods.append(f"{minimum:.3f}")
        if minimum > period + 5e-5:
            faults.append(f"{corner} minimum_period {minimum:.3f} ns")
        if stale_values and numbers_equal(liberty, stale_values[0]):
            faults.append(f"{numbers_equal(liberty, stale_values[0])} x {stale_values[0]:g} in the {corner} model")
    report("model clock period", len(periods) == len(args.corners) and not faults,
           ", ".join(faults[:4]) if faults else
           f"clk minimum_period {' / '.join(periods)} ns at {' / '.join(args.corners)}, within {period:g} ns"
           + (f"; no {stale_values[0]:g}" if stale_values else ""))

# Check the equivalence verdict and that it is of this netlist
verdict = read_text(os.path.join(views, "equivalence", "verdict.log"))
proved = read_text(os.path.join(views, "equivalence", "netlist.sha256"))
if verdict is not None and proved is not None and netlist_text is not None:
    same = proved.split()[0] == file_hash(os.path.join(views, "tical.v"))
    outcome = re.search(r"Verdict: (\w+ \(exit \d+\))", verdict)
    report("equivalence", "equivalence: PASS" in verdict and same,
           f"tical.v {outcome.group(1) if outcome else verdict.strip().splitlines()[-1]}"
           + (" and proved as it stands" if same else ", but the proof was of another tical.v"))

# Check that the layout was built from the checkout's RTL
stale = [os.path.basename(path) for path in args.rtl
         if not os.path.isfile(os.path.join(args.synth_rtl, os.path.basename(path)))
         or not filecmp.cmp(path, os.path.join(args.synth_rtl, os.path.basename(path)), shallow=False)]
report("rtl", not stale, f"synthesis read the checkout's {len(args.rtl)} RTL files" if not stale
       else f"synthesis read other versions of {', '.join(stale)}")

failed = results.count(False)
print(f"check_handoff: {len(results) - failed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
