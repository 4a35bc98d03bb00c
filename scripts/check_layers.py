# Layer, keep-out, pin and fill check of the GDS

import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/grade_140/flow/results/ihp-sg13g2/tical/base")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAMS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
SRAM_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
               "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# GDS layer numbers of the kit
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
SUPPLIES = {"VDD", "VSS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]

# Floorplan of a filled GDS
# Each fill layer keeps its largest fill-to-other spacing from the die edge
# (TM1Fil.d on TopMetal1), and the layers below Metal5 also from the
# keep-out edge. Layers from Metal5 up may cover the keep-out.
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
BOUNDARY_LAYER = 189
FILL_LAYERS = {"Activ": (1, 1.5), "GatPoly": (5, 1.1), "Metal1": (8, 1.0), "Metal2": (10, 1.0), "Metal3": (30, 1.0),
               "Metal4": (50, 1.0), "Metal5": (67, 1.0), "TopMetal1": (126, 4.9)}
KEEPOUT_FILL_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"]
UPPER_LAYERS = {METALS["Metal5"], VIAS["TopVia1"], METALS["TopMetal1"], VIAS["TopVia2"], METALS["TopMetal2"]}

# No-fill marks, the die with the keep-out cut out or the whole die
MARKS = {"Activ": (1, True), "Metal1": (8, True), "Metal2": (10, True), "Metal3": (30, True), "Metal4": (50, True),
         "Metal5": (67, False), "TopMetal1": (126, False)}

# Pin edges by port name
EDGES = [(r"smp_", "west"), (r"coef_", "east"), (r"ring_(in|out)_", "south"),
         (r"(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_mode)$|scan_(in|out)\[", "north")]
# A pin shape counts as on an edge within this distance, in um
EDGE_TOLERANCE = 1.0

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_layers {name}: {'PASS' if passed else 'FAIL'} {detail}", flush=True)


def require(path):
    if not os.path.isfile(path):
        print(f"check_layers: missing input {path}", flush=True)
        sys.exit(2)
    return path


def stop(message):
    print(f"check_layers: FAIL {message}", flush=True)
    sys.exit(1)


def layer_region(layout, cell, number, datatypes=None, recursive=True):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            shapes = cell.begin_shapes_rec(index) if recursive else cell.shapes(index)
            region.insert(shapes)
    return region.merged()


def where(region, limit=3):
    boxes = [polygon.bbox().to_dtype(layout.dbu) for polygon in region.each()][:limit]
    return ", ".join(f"({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f})" for box in boxes)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=os.path.join(RESULTS, "6_final.gds"))
parser.add_argument("--def", dest="def_file", default=os.path.join(RESULTS, "6_final.def"))
parser.add_argument("--config", nargs="+", default=[os.path.join(ROOT, "flow/config.mk")],
                    help="flow settings of the outline, later files overriding earlier ones")
parser.add_argument("--filled", action="store_true",
                    help="check the floorplan of a filled GDS even if it holds no fill")
arguments = parser.parse_args()
settings = {}
for config in arguments.config:
    for line in open(require(config)):
        match = re.match(r"export (\w+) \??=(.*)", line)
        if match:
            settings[match[1]] = match[2].strip()

# Read the GDS
print(f"check_layers: reading {arguments.gds}", flush=True)
layout = db.Layout()
layout.read(require(arguments.gds))
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "tical":
    stop(f"the GDS has the top cells {[cell.name for cell in tops]}, not tical alone")
top = tops[0]

# Read the DEF with net names on its shapes
print(f"check_layers: reading {arguments.def_file}", flush=True)
def_text = open(require(arguments.def_file)).read()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = require(os.path.join(PLATFORM, "sg13g2.map"))
config.lef_files = [require(os.path.join(PLATFORM, "lef/sg13g2_tech.lef")),
                    require(os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"))]
config.lef_files += [require(os.path.join(SRAMS, "lef", macro + ".lef")) for macro in SRAM_MACROS]
config.net_property_name = "net"
config.read_lef_with_def = False
def_layout = db.Layout()
def_layout.read(arguments.def_file, options)
def_top = def_layout.top_cell()

# Take the die and the keep-out from the DEF
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.M | re.S)
if not units or not die:
    stop("the DEF has no UNITS or no rectangular DIEAREA")
scale = int(units[1])
die_left, die_bottom, die_right, die_top = (int(value) / scale for value in die.groups())
die_width = die_right - die_left
die_height = die_top - die_bottom
print(f"check_layers: die {die_width:.2f} x {die_height:.2f} um", flush=True)
keepout = None
for line in (blockages[1].strip().splitlines() if blockages else []):
    match = re.fullmatch(r"\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", line)
    if match and (match[1], match[2]) == die.groups()[:2]:
        keepout = db.DBox(*(int(value) / scale for value in match.groups()))
    elif not match and not re.fullmatch(r"\s*- (LAYER \w+|PLACEMENT)( \+ \w+)* RECT \( .* \) ;", line):
        stop(f"unparsed blockage: {line.strip()}")
keepout_width, keepout_height = (float(value) for value in settings["FLOORPLAN_KEEPOUT_SIZE"].split())
required = db.DBox(die_left, die_bottom, die_left + keepout_width, die_bottom + keepout_height)
if keepout is None:
    stop("the DEF has no keep-out blockage at the die corner")
report("keepout_size", keepout == required,
       f"{keepout.width():.2f} x {keepout.height():.2f} um from the south-west corner, "
       f"against {required.width():.2f} x {required.height():.2f} um of the outline's settings")

# Nothing on TopMetal2 or TopVia2, in the block or in any cell
for name, number in [("TopMetal2", METALS["TopMetal2"]), ("TopVia2", VIAS["TopVia2"])]:
    shapes = layer_region(layout, top, number)
    report(f"no_{name}", shapes.is_empty(), f"{shapes.count()} shapes" + (f" at {where(shapes)}" if shapes.count() else ""))

# Only supply nets on TopMetal1 and TopVia1, signals on Metal1 to Metal5
signal_layers = {METALS[name] for name in SIGNAL_LAYERS if name in METALS} | {VIAS[name] for name in SIGNAL_LAYERS if name in VIAS}
wrong_signals = {}
signal_shapes = 0
supply_top = db.Region()
for index in def_layout.layer_indexes():
    info = def_layout.get_info(index)
    for shape in def_top.shapes(index).each():
        net = shape.property("net")
        if net is None or shape.is_text():
            continue
        if net in SUPPLIES:
            if info.layer == METALS["TopMetal1"]:
                supply_top.insert(shape.polygon)
        elif info.layer in signal_layers:
            signal_shapes += 1
        else:
            wrong_signals.setdefault(f"{info.layer}/{info.datatype}", []).append(net)
report("signal_layers", signal_shapes > 0 and not wrong_signals,
       f"{signal_shapes} signal wires of the DEF on Metal1 to Metal5" if not wrong_signals else
       "; ".join(f"layer {layer}: {len(nets)} shapes of {sorted(set(nets))[:3]}" for layer, nets in wrong_signals.items()))
top_metal = layer_region(layout, top, METALS["TopMetal1"], datatypes={0, PIN_DATATYPE})
stray = top_metal - supply_top.merged()
report("topmetal1_supply", not top_metal.is_empty() and stray.is_empty(),
       f"{top_metal.count()} TopMetal1 shapes, {stray.count()} outside the supply straps and ring"
       + (f" at {where(stray)}" if stray.count() else ""))

# No cell in the keep-out or its row clearance
# A cell's extent is its boundary layer, because well shapes reach past it.
# Via arrays of the supply grid are placed as cells of their own and count
# as shapes of their layers, not as cells.
keepout_box = keepout.to_itype(layout.dbu)
clearance_east, clearance_north = (float(value) for value in settings["FLOORPLAN_KEEPOUT_CLEARANCE"].split())
row_clearance = db.DBox(keepout.left, keepout.bottom, keepout.right + clearance_east,
                        keepout.top + clearance_north).to_itype(layout.dbu)
boundary = layout.find_layer(189, 4)
inside = []
for instance in top.each_inst():
    if not re.match(r"sg13g2_|RM_IHPSG13_", instance.cell.name):
        continue
    outline = instance.cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
    extent = outline.transformed(instance.cplx_trans) if not outline.empty() else instance.bbox()
    overlap = extent & row_clearance
    if not overlap.empty() and overlap.area() > 0:
        inside.append(f"{instance.cell.name} at ({extent.left * layout.dbu:.2f} {extent.bottom * layout.dbu:.2f})")
report("keepout_cells", not inside, f"{len(inside)} cell instances overlap the keep-out grown by the rows' clearance "
       f"({clearance_east:.2f} um east, {clearance_north:.2f} um north)" + (f": {'; '.join(inside[:3])}" if inside else ""))

# No shape below Metal5 in the keep-out grown by its layer's clearance
# Each layer's clearance comes from the clearance file of the floorplan
# settings; a layer that the file does not name keeps the largest one. The
# no-fill marks and the cells' boundary layer are not drawn shapes.
clearances = json.load(open(require(os.path.join(ROOT, "flow/keepout_clearance.json"))))["layers"]
by_number = {entry["gds_layer"]: (name, entry["clearance_um"]) for name, entry in clearances.items()}
largest = max(entry["clearance_um"] for entry in clearances.values())
keepout_region = db.Region(keepout_box)
violations = []
defaulted = set()
nearest = {}
checked = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in UPPER_LAYERS or info.layer == BOUNDARY_LAYER or info.datatype == NOFILL_DATATYPE:
        continue
    if top.bbox_per_layer(index).empty():
        continue
    name, clearance = by_number.get(info.layer, (f"layer {info.layer}", largest))
    if info.layer not in by_number:
        defaulted.add(name)
    checked += 1
    grown = keepout_box.enlarged(round(clearance / layout.dbu), round(clearance / layout.dbu))
    reach = keepout_box.enlarged(round((largest + 5.0) / layout.dbu), round((largest + 5.0) / layout.dbu))
    shapes = db.Region(top.begin_shapes_rec_overlapping(index, reach)) & db.Region(reach)
    close = shapes & db.Region(grown)
    if not close.is_empty():
        violations.append((name, f"{name} {info.layer}/{info.datatype} {close.count()} shapes within {clearance:.2f} um "
                                 f"at {where(close, 1)}"))
    # The nearest shape outside the keep-out
    pairs = keepout_region.separation_check(shapes - keepout_region, round((largest + 5.0) / layout.dbu))
    gaps = [pair.distance() * layout.dbu for pair in pairs.each()]
    if gaps and (name not in nearest or min(gaps) < nearest[name][0]):
        nearest[name] = (min(gaps), clearance)
summary = ", ".join(f"{name} {gap:.2f}/{clearance:.2f}" for name, (gap, clearance) in
                    sorted(nearest.items(), key=lambda item: item[1][0] - item[1][1])[:6])
report("keepout_clearance", not violations and checked > 0,
       f"{checked} layers below Metal5" + (f", {len(defaulted)} not in the clearance file kept {largest:.2f} um "
                                           f"({', '.join(sorted(defaulted))})" if defaulted else "")
       + (": " + "; ".join(text for _, text in sorted(violations)) if violations else
          f", none within its clearance of the keep-out; nearest shape/clearance in um: {summary}"))

# Find each port's pin shape under its label
ports = re.findall(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \w+ \+ USE (\w+)", def_text, re.M)
if not ports:
    stop("no PINS in the DEF")
signal_ports = sorted(name for name, use in ports if use not in ("POWER", "GROUND"))
labels = {}
for name, number in METALS.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype != LABEL_DATATYPE:
            continue
        pins = layer_region(layout, top, number, datatypes={PIN_DATATYPE}, recursive=False)
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            point = shape.text_pos
            under = pins.interacting(db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)))
            labels.setdefault(shape.text_string.replace("\\", ""), []).append((name, under))
missing = [port for port in signal_ports if port not in labels]
report("pin_labels", not missing, f"{len(signal_ports) - len(missing)} of {len(signal_ports)} ports labelled"
       + (f", missing {missing[:4]}" if missing else ""))

# Check each pin's edge, and that none stands on the keep-out
wrong_edges = []
for port in signal_ports:
    expected = next((edge for pattern, edge in EDGES if re.match(pattern, port)), None)
    if expected is None:
        wrong_edges.append(f"{port} has no specified edge")
        continue
    for metal, under in labels.get(port, []):
        if under.is_empty():
            wrong_edges.append(f"{port} label has no pin shape on {metal}")
            continue
        box = under.bbox().to_dtype(layout.dbu)
        edges = {"west": box.left - die_left, "east": die_right - box.right,
                 "south": box.bottom - die_bottom, "north": die_top - box.top}
        actual = [edge for edge, distance in edges.items() if abs(distance) <= EDGE_TOLERANCE]
        if actual != [expected]:
            wrong_edges.append(f"{port} on {actual or 'no edge'}, not {expected}")
        elif expected == "west" and box.bottom < keepout.top:
            wrong_edges.append(f"{port} at y {box.bottom:.2f} is not above the keep-out")
        elif expected == "south" and box.left < keepout.right:
            wrong_edges.append(f"{port} at x {box.left:.2f} stands on the keep-out")
report("pin_edges", not wrong_edges, f"{len(signal_ports)} ports" + (f", {len(wrong_edges)} wrong: "
       + "; ".join(wrong_edges[:4]) if wrong_edges else ", smp_ pins above the keep-out"))

# Check the floorplan of a filled GDS
fill_indexes = [index for index in layout.layer_indexes()
                if layout.get_info(index).datatype == FILL_DATATYPE and not top.bbox_per_layer(index).empty()]
if arguments.filled or fill_indexes:
    print(f"check_layers: floorplan of a filled GDS ({'--filled' if arguments.filled else 'fill found'})", flush=True)
    die_box = db.DBox(die_left, die_bottom, die_right, die_top).to_itype(layout.dbu)
    names = {number: name for name, (number, _) in FILL_LAYERS.items()}
    layer_names = {**{number: name for name, number in {**METALS, **VIAS}.items()},
                   1: "Activ", 5: "GatPoly", 6: "Cont", 14: "pSD", 31: "NWell"}

    def label(index):
        info = layout.get_info(index)
        return f"{layer_names.get(info.layer, 'layer')} {info.layer}/{info.datatype}"

    # Count the fill of each layer
    counts = {index: sum(1 for _ in top.begin_shapes_rec(index)) for index in fill_indexes}
    unplanned = [label(index) for index in fill_indexes if layout.get_info(index).layer not in names]
    report("fill_shapes", sum(counts.values()) > 0 and not unplanned,
           (", ".join(f"{label(index)} {count}" for index, count in counts.items()) or "no fill shape on any layer")
           + (f", fill on {', '.join(unplanned)}, which the block does not fill" if unplanned else ""))

    # Keep fill back from the keep-out and die edges
    near_keepout = []
    near_die = []
    for index in fill_indexes:
        number = layout.get_info(index).layer
        if number not in names:
            continue
        spacing = int(round(FILL_LAYERS[names[number]][1] / layout.dbu))
        fill = layer_region(layout, top, number, datatypes={FILL_DATATYPE})
        if names[number] in KEEPOUT_FILL_LAYERS:
            close = fill.overlapping(db.Region(keepout_box.enlarged(spacing, spacing)))
            if not close.is_empty():
                near_keepout.append(f"{label(index)} {close.count()} shapes at {where(close)}")
        outside = fill.not_inside(db.Region(die_box.enlarged(-spacing, -spacing)))
        if not outside.is_empty():
            near_die.append(f"{label(index)} {outside.count()} shapes at {where(outside)}")
    report("fill_keepout_spacing", not near_keepout,
           "; ".join(near_keepout) if near_keepout else
           "no fill of " + ", ".join(KEEPOUT_FILL_LAYERS) + " within its spacing of the keep-out")
    report("fill_die_spacing", not near_die,
           "; ".join(near_die) if near_die else
           "no fill within its spacing of the die edge (" +
           ", ".join(f"{name} {spacing}" for name, (_, spacing) in FILL_LAYERS.items()) + " um)")

    # Compare the no-fill marks with the plan
    wrong_marks = []
    die_without_keepout = db.Region(die_box) - keepout_region
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == NOFILL_DATATYPE and info.layer not in {number for number, _ in MARKS.values()} \
                and not top.bbox_per_layer(index).empty():
            wrong_marks.append(f"unplanned mark on {info.layer}/{info.datatype}")
    for name, (number, cut) in MARKS.items():
        marks = layer_region(layout, top, number, datatypes={NOFILL_DATATYPE})
        difference = marks ^ (die_without_keepout if cut else db.Region(die_box))
        if marks.is_empty():
            wrong_marks.append(f"{name} has no mark")
        elif not difference.is_empty():
            wrong_marks.append(f"{name} mark differs by {difference.area() * layout.dbu ** 2:.2f} um2 at {where(difference)}")
    report("nofill_marks", not wrong_marks, "; ".join(wrong_marks) if wrong_marks else
           ", ".join(f"{name} {number}/{NOFILL_DATATYPE}" for name, (number, _) in MARKS.items())
           + " as planned, no other mark")

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
