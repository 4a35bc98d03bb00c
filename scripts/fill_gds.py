# Activ and GatPoly fill of the final GDS

import argparse
import os
import re
import sys
import time

import klayout.db as db

START = time.time()

# GDS layers of the kit
ACTIV = 1
GATPOLY = 5
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
# Activ, GatPoly, Cont, nSD, pSD, TRANS, SalBlock, NWell, nBuLay, ThickGateOx, PWell
DEVICE_LAYERS = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
KEEPOUT_BLOCKAGE_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}

# No-fill marks, with the keep-out cut out of the die or not
MARKS = [("Activ", 1, True), ("Metal1", 8, True), ("Metal2", 10, True), ("Metal3", 30, True),
         ("Metal4", 50, True), ("Metal5", 67, False), ("TopMetal1", 126, False)]

# Fill pattern in um, after the kit's own
SQUARE = 3.4
PITCH = 5.0
STRIP_LENGTH = 5.0
STRIP_WIDTH = 1.4
GRID = 0.005

# Fill-to-fill spacing (AFil.b, GFil.c) and the search for it
SQUARE_SPACE = 0.42
STRIP_SPACE = 0.8
BUCKET = 20.0
PASSES = 4

# Largest fill-to-other spacing of each layer (AFil.i, GFil.d to GFil.f)
ACTIV_SPACING = 1.5
GATPOLY_SPACING = 1.1


def say(message):
    print(f"fill_gds: [{time.time() - START:6.1f} s] {message}", flush=True)


def stop(message, status=1):
    print(f"fill_gds: FAIL {message}", flush=True)
    sys.exit(status)


def require(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}", 2)
    return path


def read_def(path):
    scale = die = None
    in_blockages = False
    blockages = []
    statement = ""
    with open(require(path)) as stream:
        for line in stream:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    scale = int(match[1])
            if die is None and line.startswith("DIEAREA"):
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*", line)
                if not match:
                    stop(f"the DEF die is not a rectangle: {line.strip()}")
                die = [int(value) for value in match.groups()]
            if re.match(r"BLOCKAGES \d+ ;", line):
                in_blockages = True
                continue
            if in_blockages and line.startswith("END BLOCKAGES"):
                break
            if in_blockages:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    blockages.append(statement.strip())
                    statement = ""
    if scale is None or die is None:
        stop(f"{path} has no UNITS or no DIEAREA")
    corners = []
    for blockage in blockages:
        match = re.fullmatch(r"- (PLACEMENT|LAYER (\w+))(?: \+ [\w ]+?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                             blockage)
        if not match:
            stop(f"unparsed blockage: {blockage}")
        if match[2] and match[2] not in KEEPOUT_BLOCKAGE_LAYERS:
            continue
        box = [int(value) for value in match.groups()[2:]]
        if box[:2] == die[:2]:
            corners.append(box)
    return scale, die, corners


def grid_snap(value_um):
    return round(round(value_um / GRID) * GRID, 6)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the keep-out")
parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="keep-out box in um, instead of the blockage of the DEF")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

# Take the die and the keep-out from the DEF
say(f"reading {arguments.def_file}")
scale, die_def, corners = read_def(arguments.def_file)
die_um = db.DBox(*(value / scale for value in die_def))
if arguments.keepout:
    keepout_um = db.DBox(*arguments.keepout)
    keepout_source = "the command line"
else:
    found = {tuple(box) for box in corners}
    if not found:
        stop("the DEF has no placement or Metal1 to Metal4 blockage at the die's south-west corner; give --keepout")
    if len(found) > 1:
        stop(f"the DEF has {len(found)} different blockages at the die's south-west corner; give --keepout")
    keepout_um = db.DBox(*(value / scale for value in found.pop()))
    keepout_source = "the DEF"
if not die_um.contains(keepout_um.p1) or not die_um.contains(keepout_um.p2) or keepout_um.empty():
    stop(f"keep-out {keepout_um} is not inside the die {die_um}")
say(f"die {die_um.width():.2f} x {die_um.height():.2f} um, keep-out ({keepout_um.left:.2f} {keepout_um.bottom:.2f}) "
    f"({keepout_um.right:.2f} {keepout_um.top:.2f}) um from {keepout_source}")

# Read the GDS in a fixed order of cells and layers
# The writer orders cells by their index, which follows the order in the
# file read. Cells are therefore made again sorted by name, so that a second
# run over its own output writes the same bytes.
say(f"reading {arguments.gds}")
source = db.Layout()
source.read(require(arguments.gds))
tops = source.top_cells()
if len(tops) != 1:
    stop(f"the GDS has the top cells {[cell.name for cell in tops]}, not one")
top_index = tops[0].cell_index()
layout = db.Layout()
layout.dbu = source.dbu
wanted = {(ACTIV, FILL_DATATYPE), (GATPOLY, FILL_DATATYPE)} | {(number, NOFILL_DATATYPE) for _, number, _ in MARKS}
wanted |= {(source.get_info(index).layer, source.get_info(index).datatype) for index in source.layer_indexes()}
for number, datatype in sorted(wanted):
    layout.layer(number, datatype)
layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
cells = {cell.cell_index(): layout.add_cell(cell.name) for cell in sorted(source.each_cell(), key=lambda cell: cell.name)}
for cell in source.each_cell():
    target = layout.cell(cells[cell.cell_index()])
    target.prop_id = cell.prop_id
    for index, layer in layers.items():
        target.shapes(layer).insert(cell.shapes(index))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cells[array.cell_index]
        target.insert(array, instance.prop_id)
top = layout.cell(cells[top_index])
tops = source = None
say(f"{layout.cells()} cells on {layout.layers()} layers, top cell {top.name}")
dbu = layout.dbu
die = die_um.to_itype(dbu)
keepout = keepout_um.to_itype(dbu)
if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
    stop(f"the GDS extent {top.dbbox()} reaches past the DEF die {die_um}")
for value in (die_um.left, die_um.bottom, die_um.right, die_um.top,
              keepout_um.left, keepout_um.bottom, keepout_um.right, keepout_um.top):
    if abs(value - grid_snap(value)) > dbu / 2:
        stop(f"die or keep-out coordinate {value} um is off the {GRID} um grid")

# Remove fill and marks of an earlier run
removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer in (ACTIV, GATPOLY) and info.datatype == FILL_DATATYPE) or info.datatype == NOFILL_DATATYPE:
        removed += top.shapes(index).size()
        top.shapes(index).clear()
say(f"removed {removed} shapes of an earlier Activ or GatPoly fill and no-fill marks")

# Collect the device extents
# A placement counts when its cell holds a device layer, so the via cells of
# the routing and the supply grid do not block the fill.
device_cells = set()
device_indexes = [index for index in layout.layer_indexes()
                  if layout.get_info(index).layer in DEVICE_LAYERS
                  and layout.get_info(index).datatype not in (FILL_DATATYPE, NOFILL_DATATYPE)]
for cell in layout.each_cell():
    if any(not cell.bbox_per_layer(index).empty() for index in device_indexes):
        device_cells.add(cell.cell_index())
extents = db.Region()
placements = 0
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        extents.insert(instance.bbox())
        placements += instance.size()
top_devices = 0
for index in device_indexes:
    for shape in top.shapes(index).each():
        if not shape.is_text():
            extents.insert(shape.bbox)
            top_devices += 1
extents.merge()
say(f"{placements} placements of {len(device_cells)} cells with devices, {top_devices} device shapes in the top cell, "
    f"extent {extents.area() * dbu ** 2:.0f} um2")


def fill_region(spacing_um):
    spacing = int(round(spacing_um / dbu))
    inner = db.Region(die.enlarged(-spacing, -spacing))
    blocked = extents.sized(spacing) + db.Region(keepout.enlarged(spacing, spacing))
    return inner - blocked


# Place whole Activ squares
# The region is cut into slabs, and each slab is filled on a grid from its
# lower-left corner, because one grid from the die corner loses a column in
# most of the narrow margins and halos. Squares that straddle two slabs are
# found by further passes over what is left.
activ_region = fill_region(ACTIV_SPACING)
say(f"Activ fill region {activ_region.area() * dbu ** 2:.0f} um2 at {ACTIV_SPACING} um from devices, keep-out and die edge")
pitch = int(round(PITCH / dbu))
square = int(round(SQUARE / dbu))
grid = int(round(GRID / dbu))
square_space = int(round(SQUARE_SPACE / dbu))
bucket = int(round(BUCKET / dbu))


def clear_of(box, placed, space):
    key = (box.left // bucket, box.bottom // bucket)
    grown = box.enlarged(space, space)
    return not any(grown.overlaps(other) for column in (-1, 0, 1) for row in (-1, 0, 1)
                   for other in placed.get((key[0] + column, key[1] + row), ()))


def keep(box, placed):
    placed.setdefault((box.left // bucket, box.bottom // bucket), []).append(box)


def place_squares(region, orientation):
    placed = {}
    squares = []
    remaining = region
    for _ in range(PASSES):
        slabs = sorted((slab for polygon in remaining.each() for slab in polygon.decompose_convex(orientation)),
                       key=lambda slab: (slab.bbox().bottom, slab.bbox().left))
        candidates = db.Region()
        candidates.merged_semantics = False
        for slab in slabs:
            box = slab.bbox()
            left = -(-box.left // grid) * grid
            bottom = -(-box.bottom // grid) * grid
            for y in range(bottom, box.top - square + 1, pitch):
                for x in range(left, box.right - square + 1, pitch):
                    candidates.insert(db.Box(x, y, x + square, y + square))
        added = 0
        for box in sorted((polygon.bbox() for polygon in candidates.inside(remaining).each()),
                          key=lambda box: (box.bottom, box.left)):
            if clear_of(box, placed, square_space):
                keep(box, placed)
                squares.append(box)
                added += 1
        if not added:
            break
        remaining = region - db.Region(squares).sized(square_space)
    return sorted(squares, key=lambda box: (box.bottom, box.left))


squares = []
for name, orientation in [("horizontal", db.Polygon.PO_horizontal), ("vertical", db.Polygon.PO_vertical)]:
    trial = place_squares(activ_region, orientation)
    say(f"{len(trial)} Activ squares on {name} slabs")
    if len(trial) > len(squares):
        squares = trial
say(f"{len(squares)} Activ squares kept")

# Cross the squares with GatPoly strips
# Strips are tried row by row from the left and kept where they lie wholly in
# the GatPoly region at GFil.c from each other, which leaves every other
# square of a full row crossed.
gatpoly_region = fill_region(GATPOLY_SPACING)
say(f"GatPoly fill region {gatpoly_region.area() * dbu ** 2:.0f} um2 at {GATPOLY_SPACING} um")
strip_length = int(round(STRIP_LENGTH / dbu))
strip_width = int(round(STRIP_WIDTH / dbu))
strip_space = int(round(STRIP_SPACE / dbu))
candidates = [db.Box(box.center().x - strip_length // 2, box.center().y - strip_width // 2,
                     box.center().x + strip_length // 2, box.center().y + strip_width // 2) for box in squares]
strip_region = db.Region(candidates)
strip_region.merged_semantics = False
inside = {polygon.bbox() for polygon in strip_region.inside(gatpoly_region).each()}
placed = {}
strips = []
for box in candidates:
    if box in inside and clear_of(box, placed, strip_space):
        keep(box, placed)
        strips.append(box)
say(f"{len(strips)} GatPoly strips on {len(inside)} squares with room for one")

# Draw the fill
if any(box.width() != square or box.height() != square for box in squares) or \
        any(box.width() != strip_length or box.height() != strip_width for box in strips):
    stop("a fill shape is not of the pattern's size")
for box in squares + strips:
    if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
        stop(f"fill shape {box.to_dtype(dbu)} is off the {GRID} um grid")
activ_fill = top.shapes(layout.layer(ACTIV, FILL_DATATYPE))
for box in squares:
    activ_fill.insert(box)
gatpoly_fill = top.shapes(layout.layer(GATPOLY, FILL_DATATYPE))
for box in strips:
    gatpoly_fill.insert(box)

# Draw the no-fill marks
die_without_keepout = db.Region(die) - db.Region(keepout)
for name, number, cut in MARKS:
    shapes = top.shapes(layout.layer(number, NOFILL_DATATYPE))
    for polygon in (die_without_keepout if cut else db.Region(die)).each():
        shapes.insert(polygon)
say("note: GatPoly gets no no-fill mark, because a GatPoly:nofill area larger than 400 x 400 um breaks GFil.i")

# Write the GDS without a time stamp
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
say(f"wrote {arguments.out}")

# Report the fill and the density of the drawn layers with it
die_area = die.area() * dbu ** 2
store = db.DeepShapeStore()
store.threads = arguments.threads
print(f"fill_gds: {'layer':<24} {'shapes':>8} {'area um2':>12} {'of die':>8}")
for name, number, datatype in [("Activ fill", ACTIV, FILL_DATATYPE), ("GatPoly fill", GATPOLY, FILL_DATATYPE)] + \
        [(f"{name} no-fill", number, NOFILL_DATATYPE) for name, number, _ in MARKS]:
    shapes = top.shapes(layout.layer(number, datatype))
    area = db.Region(shapes).area() * dbu ** 2
    print(f"fill_gds: {f'{name} {number}/{datatype}':<24} {shapes.size():>8} {area:>12.1f} "
          f"{100 * area / die_area:>7.2f}%")
for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)]:
    drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 0)), store)
    filled = drawn + db.Region(top.begin_shapes_rec(layout.layer(number, FILL_DATATYPE)), store)
    say(f"{name} density {100 * drawn.area() * dbu ** 2 / die_area:.2f}% drawn, "
        f"{100 * filled.area() * dbu ** 2 / die_area:.2f}% with fill, over the die of {die_area:.0f} um2")
