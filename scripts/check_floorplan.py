# Floorplan and scan check

import argparse
import os
import re
import sys
import tomllib

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/grade_140/flow/results/ihp-sg13g2/tical/base")
OBJECTS = os.path.join(ROOT, "build/grade_140/flow/objects/ihp-sg13g2/tical/base")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAMS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
SRAM_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
               "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")

# North pins stay west of this share of the width, as in the plan
NORTH_PIN_LIMIT = 1450.0 / 1690.0
# Density allowed in the capture channel
CHANNEL_DENSITY_LIMIT = 0.65

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check {name}: {'PASS' if passed else 'FAIL'} {detail}", flush=True)


def require(path):
    if not os.path.isfile(path):
        print(f"check_floorplan: missing input {path}", flush=True)
        sys.exit(2)
    return path


# Read the inputs
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default=os.path.join(RESULTS, "3_place.odb.def"))
parser.add_argument("--record", default=os.path.join(OBJECTS, "outline.tcl"))
parser.add_argument("--config", nargs="+", default=[os.path.join(ROOT, "flow/config.mk")],
                    help="flow settings of the outline, later files overriding earlier ones")
parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/tical.limits.toml"))
arguments = parser.parse_args()

record = {}
for line in open(require(arguments.record)):
    match = re.match(r"set ::floorplan\((\w+)\) (\S+)", line)
    if match:
        record[match[1]] = float(match[2])
settings = {}
for config in arguments.config:
    for line in open(require(config)):
        match = re.match(r"export (\w+) \??=(.*)", line)
        if match:
            settings[match[1]] = match[2].strip()
print(f"check_floorplan: settings from {', '.join(arguments.config)}", flush=True)
with open(require(arguments.limits), "rb") as handle:
    limits = tomllib.load(handle)

tech = openroad.Tech()
tech.readLef(require(os.path.join(PLATFORM, "lef/sg13g2_tech.lef")))
tech.readLef(require(os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef")))
for macro in SRAM_MACROS:
    tech.readLef(require(os.path.join(SRAMS, "lef", macro + ".lef")))
design = openroad.Design(tech)
design.readDef(require(arguments.def_file))
block = design.getBlock()
dbu = block.getDefUnits()
print(f"check_floorplan: reading {arguments.def_file}", flush=True)


def um(value):
    return value / dbu


def box_of(shape):
    return (um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# Outline against the frozen figures of this outline
die = box_of(block.getDieArea())
core = box_of(block.getCoreArea())
die_width, die_height = die[2] - die[0], die[3] - die[1]
frozen_width, frozen_height = (float(value) for value in settings["FLOORPLAN_DIE_SIZE"].split())
margin_x, margin_y = (float(value) for value in settings["FLOORPLAN_CORE_MARGIN"].split())
report("outline", abs(die_width - frozen_width) < 0.001 and abs(die_height - frozen_height) < 0.001
       and abs(core[0] - margin_x) < 0.001 and abs(core[1] - margin_y) < 0.001
       and abs(die[2] - core[2] - margin_x) < 0.001 and abs(die[3] - core[3] - margin_y) < 0.001,
       f"die {die_width:.2f} x {die_height:.2f} um against {frozen_width:.2f} x {frozen_height:.2f} um, "
       f"core margins {core[0]:.2f} and {core[1]:.2f} um")
aspect = die_width / die_height
if settings.get("FLOORPLAN_ASPECT_RATIO"):
    target_aspect = float(settings["FLOORPLAN_ASPECT_RATIO"])
    report("aspect", abs(aspect / target_aspect - 1) <= 0.01, f"{aspect:.3f}:1 against {target_aspect}:1")
else:
    print(f"check_floorplan: aspect {aspect:.3f}:1, not a target of this outline", flush=True)

# Utilization and density
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
free_area = record["free_area"]
sized = record["cell_area"] / free_area
if settings.get("FLOORPLAN_UTILIZATION"):
    target = float(settings["FLOORPLAN_UTILIZATION"]) / 100
    tolerance = float(settings["FLOORPLAN_UTILIZATION_TOLERANCE"]) / 100
    report("utilization", abs(sized - target) <= tolerance,
           f"cells {record['cell_area']:.0f} um2 over free area {free_area:.0f} um2 = {100 * sized:.1f}% "
           f"against {100 * target:.1f}% +- {100 * tolerance:.0f}")
else:
    print(f"check_floorplan: utilization {100 * sized:.1f}% (cells {record['cell_area']:.0f} um2 over free area "
          f"{free_area:.0f} um2) in the fixed outline, not a target of this layout", flush=True)
blocked = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
halo_area = sum((min(box[2], core[2]) - max(box[0], core[0])) * (min(box[3], core[3]) - max(box[1], core[1]))
                for box in blocked if overlap(box, core))
placeable = (core[2] - core[0]) * (core[3] - core[1]) - halo_area
density = cell_area / placeable
report("density", density <= float(settings["PLACE_DENSITY"]) + 0.05,
       f"placed cells {cell_area:.0f} um2 ({100 * cell_area / free_area:.1f}% of the free area), "
       f"{100 * density:.1f}% of the {placeable:.0f} um2 outside keep-out and halos")

# Capture channel
face_halo = float(settings["FLOORPLAN_PIN_FACE_HALO"])
capture = sorted((inst for inst in macros if inst.getMaster().getName() == SRAM_MACROS[0]),
                 key=lambda inst: inst.getBBox().yMin())
channel = (um(capture[0].getBBox().xMin()), um(capture[0].getBBox().yMax()) + face_halo,
           um(capture[0].getBBox().xMax()), um(capture[1].getBBox().yMin()) - face_halo)
inside = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells
             if overlap(box_of(inst.getBBox()), channel))
channel_density = inside / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
report("capture_channel", channel_density <= CHANNEL_DENSITY_LIMIT,
       f"{100 * channel_density:.1f}% of the channel between the capture SRAMs, at most {100 * CHANNEL_DENSITY_LIMIT:.0f}%")

# Keep-out
keepout_width, keepout_height = (float(value) for value in settings["FLOORPLAN_KEEPOUT_SIZE"].split())
keepout = (0.0, 0.0, keepout_width, keepout_height)
drawn = [box for box in blocked if abs(box[0]) < 0.001 and abs(box[1]) < 0.001]
report("keepout_size", len(drawn) == 1 and all(abs(a - b) < 0.001 for a, b in zip(drawn[0], keepout))
       and abs(record["keepout_width"] - keepout_width) < 0.001 and abs(record["keepout_height"] - keepout_height) < 0.001,
       f"blockage {drawn} in the south-west corner against {keepout_width:.2f} x {keepout_height:.2f} um")
# The keep-out grown by the rows' clearance holds no cell and no row, and
# a placement blockage strip beside the keep-out covers the clearance.
clearance_east, clearance_north = (float(value) for value in settings["FLOORPLAN_KEEPOUT_CLEARANCE"].split())
cleared = (0.0, 0.0, keepout_width + clearance_east, keepout_height + clearance_north)
intruders = [inst.getName() for inst in cells if overlap(box_of(inst.getBBox()), cleared)]
report("keepout_cells", not intruders, f"{len(intruders)} cells inside the keep-out or its clearance {intruders[:3]}")
rows = [row.getName() for row in block.getRows() if overlap(box_of(row.getBBox()), cleared)]
first = min((um(row.getBBox().xMin()) for row in block.getRows() if um(row.getBBox().yMin()) < cleared[3]), default=None)
report("keepout_rows", not rows and first is not None,
       f"{len(rows)} rows inside the keep-out or its clearance; the rows beside it start at x {first} um "
       f"({clearance_east:.2f} um east and {clearance_north:.2f} um north of the keep-out)")
report("keepout_placement", any(covers(box, keepout) for box in blocked), "hard placement blockage over the keep-out")
strip = (keepout_width, 0.0, cleared[2], cleared[3])
strips = [box for box in blocked if all(abs(a - b) < 0.001 for a, b in zip(box, strip))]
report("keepout_clearance_strip", len(strips) == 1,
       f"{len(strips)} placement blockage strips ({strip[0]:.2f} {strip[1]:.2f}) ({strip[2]:.2f} {strip[3]:.2f}) um")
obstructions = [(obstruction.getBBox().getTechLayer().getName(), box_of(obstruction.getBBox()))
                for obstruction in block.getObstructions()]
obstructed = {layer for layer, box in obstructions if covers(box, keepout)}
wanted = {"Metal1", "Metal2", "Metal3", "Metal4"}
report("keepout_routing", wanted <= obstructed, f"routing blocked on {sorted(obstructed)}")
routing = float(settings["FLOORPLAN_KEEPOUT_ROUTING_CLEARANCE"])
edges = [(keepout_width, 0.0, keepout_width + routing, keepout_height + routing),
         (0.0, keepout_height, keepout_width, keepout_height + routing)]
missing = [f"{layer} {edge}" for layer in sorted(wanted) for edge in edges
           if not any(name == layer and covers(box, edge) for name, box in obstructions)]
report("keepout_routing_clearance", not missing,
       f"Metal1 to Metal4 blocked {routing:.2f} um beside the keep-out's east and north edges"
       + (f", missing {missing[:4]}" if missing else ""))

# Pins
edges = {}
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = bterm.getBPins()
    if not pins:
        misplaced.append(f"{name} unplaced")
        continue
    box = box_of(pins[0].getBoxes()[0])
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
               key=lambda item: item[1])[0]
    if name.startswith("smp_"):
        wanted_side = "west"
        if not (record["channel_low"] < y < record["channel_high"]):
            misplaced.append(f"{name} outside the capture channel")
    elif name.startswith("coef_"):
        wanted_side = "east"
    elif name.startswith("ring_in_") or name.startswith("ring_out_"):
        wanted_side = "south"
        if x <= keepout[2]:
            misplaced.append(f"{name} on the keep-out")
    else:
        wanted_side = "north"
        if x > NORTH_PIN_LIMIT * die_width:
            misplaced.append(f"{name} east of {NORTH_PIN_LIMIT * die_width:.0f} um")
    if side != wanted_side:
        misplaced.append(f"{name} on the {side} edge")
    edges[wanted_side] = edges.get(wanted_side, 0) + 1
report("pins", not misplaced, f"{edges} {misplaced[:4]}")

# SRAM orientation and pin faces
# R0 puts the pins on the south edge and MX on the north edge.
expected = {SRAM_MACROS[0]: ["MX", "R0"], SRAM_MACROS[1]: ["MX"], SRAM_MACROS[2]: ["MX", "MX", "R0", "R0"], SRAM_MACROS[3]: ["MX"]}
wrong = []
for master, orientations in expected.items():
    placed = sorted((inst for inst in macros if inst.getMaster().getName() == master),
                    key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    found = [inst.getOrient() for inst in placed]
    if found != orientations:
        wrong.append(f"{master} {found}")
    for inst in placed:
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} not fixed")
stage = sorted((inst for inst in macros if inst.getMaster().getName() == SRAM_MACROS[2]), key=lambda inst: inst.getBBox().yMin())
datapath = um(stage[2].getBBox().yMin() - stage[0].getBBox().yMax())
capture_gap = um(capture[1].getBBox().yMin() - capture[0].getBBox().yMax())
report("macros", not wrong and abs(datapath - float(settings["FLOORPLAN_DATAPATH_CHANNEL"])) < 0.01
       and abs(capture_gap - float(settings["FLOORPLAN_CAPTURE_CHANNEL"])) < 0.01,
       f"capture channel {capture_gap:.2f} um, datapath channel {datapath:.2f} um {wrong}")
for first in macros:
    for second in macros:
        if first != second and overlap(box_of(first.getBBox()), box_of(second.getBBox())):
            report("macro_overlap", False, f"{first.getName()} overlaps {second.getName()}")

# Supply straps on the SRAM pins
unfed = []
straps = [box_of(wire) for net in block.getNets() if net.getName() == "VDD" for swire in net.getSWires()
          for wire in swire.getWires() if not wire.isVia() and wire.getTechLayer().getName() == "Metal5"]
for inst in macros:
    origin = inst.getBBox()
    height = inst.getMaster().getHeight()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getName() not in ("VDD!", "VDDARRAY!"):
            continue
        reached = False
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                low, high = shape.yMin(), shape.yMax()
                if inst.getOrient() == "MX":
                    low, high = height - high, height - low
                placed = (um(origin.xMin() + shape.xMin()), um(origin.yMin() + low),
                          um(origin.xMin() + shape.xMax()), um(origin.yMin() + high))
                if any(overlap(placed, strap) for strap in straps):
                    reached = True
        if not reached:
            unfed.append(f"{inst.getName()}/{mterm.getName()}")
report("sram_straps", not unfed, f"Metal5 VDD straps over every VDD! and VDDARRAY! pin {unfed[:4]}")

# Routing layers
layers = {}
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                layers.setdefault(wire.getTechLayer().getName(), set()).add(net.getSigType())
top_signal = limits["routing"]["top_layer"]
top_supply = limits["routing"]["top_supply_layer"]
report("routing_layers", settings["MAX_ROUTING_LAYER"] == top_signal and "TopMetal2" not in layers
       and top_supply in layers,
       f"signals up to {settings['MAX_ROUTING_LAYER']}, supply on {sorted(layers)}, nothing on TopMetal2")


# Scan chains
def flop_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        follow = source.findITerm("CLK") or source.findITerm("A")
        net = follow.getNet() if follow else None
    return None


def loads_behind_buffers(net):
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if inst.getMaster().getName().startswith(BUFFERS):
                pending.append((inst.findITerm("X") or inst.findITerm("Y")).getNet())
            elif inst.getMaster().getName() in SCAN_FLOPS and iterm.getMTerm().getName() == "SCD":
                found.append(inst)
    return found


def functional_loads(net):
    """Input pins behind buffers and inverters, less the scan data pins."""
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SCD":
                continue
            if inst.getMaster().getName().startswith(BUFFERS):
                output = inst.findITerm("X") or inst.findITerm("Y")
                if not output.getNet().getBTerms():
                    pending.append(output.getNet())
            else:
                found.append(iterm)
    return found


def cone_flops(net, depth):
    """Flip-flops and tie cells that reach a net through a few gates; buffers and inverters count for none."""
    found = []
    for iterm in net.getITerms() if net is not None else []:
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name in SCAN_FLOPS or name.startswith("sg13g2_tie"):
            found.append(inst)
            continue
        step = 0 if name.startswith(BUFFERS) else 1
        if depth - step < 0:
            continue
        for term in inst.getITerms():
            if term.isInputSignal():
                found += cone_flops(term.getNet(), depth - step)
    return found


def driver_behind_buffers(net):
    for _ in range(16):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        if not drivers[0].getMaster().getName().startswith(BUFFERS):
            return drivers[0]
        net = drivers[0].findITerm("A").getNet()
    return None


flops = [inst for inst in cells if inst.getMaster().getName() in SCAN_FLOPS]
plain = [inst.getName() for inst in cells if re.match(r"sg13g2_(df|dl[hl])", inst.getMaster().getName())]
report("scan_flops", not plain, f"{len(flops)} scan flip-flops, {len(plain)} registers without scan {plain[:3]}")
domains = {inst.getName(): flop_domain(inst) for inst in flops}
chained = set()
problems = []
lengths = []
for chain in range(8):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    order = []
    ending = None
    while net is not None and len(order) <= len(flops):
        following = loads_behind_buffers(net)
        ports = [item for item in following if isinstance(item, str)]
        nexts = [item for item in following if not isinstance(item, str)]
        if f"scan_out[{chain}]" in ports:
            ending = f"scan_out[{chain}]"
        if len(nexts) != 1:
            if nexts:
                problems.append(f"chain {chain} forks after {len(order)} flip-flops")
            break
        order.append(nexts[0])
        net = nexts[0].findITerm("Q").getNet()
    if ending is None:
        problems.append(f"chain {chain} does not reach scan_out[{chain}]")
    wanted = "ring_clk" if chain == 7 else "clk"
    strangers = [inst.getName() for inst in order if domains[inst.getName()] != wanted]
    if strangers:
        problems.append(f"chain {chain} holds {len(strangers)} registers not on {wanted}, such as {strangers[0]}")
    # A synchronizer's first stage samples a constant or another domain and
    # feeds only the data pin of its second stage.
    if order:
        last = order[-1]
        source = driver_behind_buffers(last.findITerm("D").getNet())
        sampled = source is not None and source.getMaster().getName().startswith("sg13g2_tie")
        sampled |= any(domains.get(inst.getName(), wanted) != wanted for inst in cone_flops(last.findITerm("D").getNet(), 6))
        loads = functional_loads(last.findITerm("Q").getNet())
        single = len(loads) == 1 and loads[0].getMTerm().getName() == "D" \
            and loads[0].getInst().getMaster().getName() in SCAN_FLOPS
        if sampled and single:
            problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
    chained |= {inst.getName() for inst in order}
    lengths.append(len(order))
    print(f"check_floorplan: chain {chain} holds {len(order)} {wanted} flip-flops", flush=True)
missing = [inst.getName() for inst in flops if inst.getName() not in chained]
if missing:
    problems.append(f"{len(missing)} scan flip-flops in no chain, such as {missing[0]}")
ring_total = sum(1 for domain in domains.values() if domain == "ring_clk")
if lengths and lengths[7] != ring_total:
    problems.append(f"chain 7 holds {lengths[7]} of {ring_total} ring_clk flip-flops")
main = lengths[:7]
if main and max(main) > 1.1 * min(main) + 2:
    problems.append(f"chains 0 to 6 are unbalanced: {main}")
report("scan_chains", not problems, f"lengths {lengths} {problems[:4]}")

print(f"{sum(results)} passed, {len(results) - sum(results)} failed", flush=True)
sys.exit(0 if all(results) else 1)
