# Mask comparison of two GDS layouts

import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit's metals and vias
# Every datatype on these numbers counts with its metal, pins, texts and
# markers included, and may change in a metal-only release. Every other
# layer, the boundary and marker layers included, must stay as it was.
METALS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
          50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
          133: "TopVia2", 134: "TopMetal2"}
LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

started = time.time()


def say(message):
    print(f"check_masks: [{time.time() - started:6.1f} s] {message}", flush=True)


def stop(message, status=2):
    print(f"check_masks: FAIL {message}", flush=True)
    sys.exit(status)


def layer_names(path):
    names = {}
    if not os.path.isfile(path):
        return names
    text = open(path).read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)", entry)
        if name and source:
            names[(int(source[1]), int(source[2]))] = name[1]
    return names


def shape_key(shape):
    if shape.is_text():
        return "t" + str(shape.text)
    if shape.is_box():
        return "b" + str(shape.box)
    if shape.is_path():
        return "p" + str(shape.path)
    return "g" + str(shape.polygon)


class Release:
    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        say(f"reading {label} {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            stop(f"cannot read {label} GDS {path}: {str(error).splitlines()[0]}")
        tops = self.layout.top_cells()
        if top_name is None:
            if len(tops) != 1:
                stop(f"{label} GDS has the top cells {[cell.name for cell in tops]}, give --top")
            self.top = tops[0]
        else:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                stop(f"{label} GDS {path} has no cell {top_name} (top cells {[cell.name for cell in tops]})")
            if len(tops) > 1:
                say(f"{label}: top cells {[cell.name for cell in tops]}, only {top_name} is compared")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        cells = self.top.called_cells()
        say(f"{label}: top cell {self.top.name}, {len(cells)} cells below it, "
            f"{self.top.child_instances()} instances in it, {len(self.layers)} layers")
        self.sign_cells(cells)
        self.read_top()

    # Sign every cell below the top by its content and count its shapes
    # Cells are matched by content, not by name, so a cell that was redrawn
    # under its old name is never taken as unchanged.
    def sign_cells(self, cells):
        self.signature = {}
        self.counts = {}
        self.text_counts = {}
        layout = self.layout
        for cell_index in self.bottom_up(cells):
            cell = layout.cell(cell_index)
            items = []
            counts = collections.Counter()
            text_counts = collections.Counter()
            for key, index in self.layers.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                keys = sorted(shape_key(shape) for shape in shapes.each())
                items.append(f"{key} " + " ".join(keys))
                counts[key] += len(keys)
                text_counts[key] += sum(1 for item in keys if item[0] == "t")
            for instance in cell.each_inst():
                child = instance.cell_index
                items.append(f"i {self.signature[child]} {instance.cplx_trans} "
                             f"{instance.a} {instance.b} {instance.na} {instance.nb}")
                for key, count in self.counts[child].items():
                    counts[key] += count * instance.size()
                for key, count in self.text_counts[child].items():
                    text_counts[key] += count * instance.size()
            items.sort()
            self.signature[cell_index] = hashlib.sha256("\n".join(items).encode()).hexdigest()[:24]
            self.counts[cell_index] = counts
            self.text_counts[cell_index] = text_counts

    def bottom_up(self, cells):
        wanted = set(cells)
        return [index for index in self.layout.each_cell_bottom_up() if index in wanted]

    # Take the placements and shapes of the top cell
    def read_top(self):
        self.placements = collections.Counter()
        self.placed = {}
        for instance in self.top.each_inst():
            signature = self.signature[instance.cell_index]
            for transformation in placements(instance):
                key = (signature, str(transformation))
                self.placements[key] += 1
                self.placed[key] = (instance.cell_index, transformation)
        self.shapes = {}
        for key, index in self.layers.items():
            found = collections.defaultdict(list)
            for shape in self.top.shapes(index).each():
                found[shape_key(shape)].append(shape)
            self.shapes[key] = found
        counts = collections.Counter()
        for key, found in self.shapes.items():
            counts[key] += sum(len(shapes) for shapes in found.values())
        for key, number in self.placements.items():
            for layer, count in self.counts[self.placed[key][0]].items():
                counts[layer] += count * number
        self.flat_counts = counts


def placements(instance):
    if not instance.is_regular_array():
        return [instance.cplx_trans]
    result = []
    for first in range(instance.na):
        for second in range(instance.nb):
            shift = db.ICplxTrans(instance.a * first + instance.b * second)
            result.append(shift * instance.cplx_trans)
    return result


def residue(release, layer, placement_keys, shape_keys):
    polygons = db.Region()
    texts = collections.Counter()
    index = release.layers.get(layer)
    if index is None:
        return polygons, texts, 0
    layout = release.layout
    number = 0
    for key, count in placement_keys.items():
        cell_index, transformation = release.placed[key]
        if release.counts[cell_index][layer] == 0:
            continue
        number += release.counts[cell_index][layer] * count
        iterator = layout.cell(cell_index).begin_shapes_rec(index)
        polygons.insert(iterator, transformation)
        if release.text_counts[cell_index][layer]:
            for text in db.Texts(iterator, transformation).each():
                texts[str(text)] += count
    for key, count in shape_keys.items():
        number += count
        for shape in release.shapes[layer][key][:count]:
            if shape.is_text():
                texts[str(shape.text)] += 1
            else:
                polygons.insert(shape.polygon)
    return polygons, texts, number


def local_layer(release, layer, area):
    index = release.layers.get(layer)
    if index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(release.layout, release.top, index, area, True)
    return db.Region(iterator) & area


def where(release, key):
    cell_index, transformation = release.placed[key]
    origin = db.DVector(transformation.disp) * release.layout.dbu
    return f"{release.layout.cell(cell_index).name} at ({origin.x:.2f} {origin.y:.2f}) um"


def is_base_cell(release, key):
    return any(count and layer[0] not in METALS for layer, count in release.counts[release.placed[key][0]].items())


def list_cells(label, release, keys):
    cells = sorted((key for key in keys if is_base_cell(release, key)),
                   key=lambda key: (release.placed[key][1].disp.y, release.placed[key][1].disp.x))
    if cells:
        shown = "; ".join(where(release, key) for key in cells[:arguments.examples])
        more = f" and {len(cells) - arguments.examples} more" if len(cells) > arguments.examples else ""
        say(f"cells with base layers {label}: {len(cells)}: {shown}{more}")


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="GDS of the released layout")
parser.add_argument("--gds", required=True, help="GDS of the metal-only change")
parser.add_argument("--top", help="top cell, the only top cell of each file if not given")
parser.add_argument("--examples", type=int, default=5, help="cell placements listed for each kind of change")
arguments = parser.parse_args()
for path in (arguments.start, arguments.gds):
    if not os.path.isfile(path):
        stop(f"missing GDS {path}")

start = Release("start", arguments.start, arguments.top)
change = Release("change", arguments.gds, arguments.top)
if start.layout.dbu != change.layout.dbu:
    stop(f"database units differ: {start.layout.dbu} um against {change.layout.dbu} um")
dbu = start.layout.dbu
names = layer_names(LAYER_PROPERTIES)
if not names:
    say(f"no layer names from {LAYER_PROPERTIES}, layers go by number")

# Match the top cell's placements
removed = start.placements - change.placements
added = change.placements - start.placements
matched = sum((start.placements & change.placements).values())
say(f"placements: {matched} equal, {sum(removed.values())} only in start, {sum(added.values())} only in change")

list_cells("only in start", start, removed)
list_cells("only in change", change, added)

# Compare every layer of either file
# Placements and top-cell shapes found in both files cancel, so only the
# rest is flattened. The XOR is then taken of the whole layer of each file
# around that rest, which gives the exact difference of the layer.
layers = sorted(set(start.layers) | set(change.layers))
rows = []
for layer in layers:
    name = names.get(layer) or (METALS.get(layer[0], "layer") + f".{layer[1]}")
    kind = "metal" if layer[0] in METALS else "base"
    start_shapes = start.shapes.get(layer, {})
    change_shapes = change.shapes.get(layer, {})
    shapes_out = collections.Counter({key: len(found) for key, found in start_shapes.items()})
    shapes_in = collections.Counter({key: len(found) for key, found in change_shapes.items()})
    out_polygons, out_texts, out_number = residue(start, layer, removed, shapes_out - shapes_in)
    in_polygons, in_texts, in_number = residue(change, layer, added, shapes_in - shapes_out)
    difference = db.Region()
    if out_number or in_number:
        say(f"comparing {name} {layer[0]}/{layer[1]}: {out_number} shapes out, {in_number} in")
        candidate = out_polygons ^ in_polygons
        if not candidate.is_empty():
            area = db.Region([polygon.bbox().enlarged(1, 1) for polygon in candidate.each()]).merged()
            difference = local_layer(start, layer, area) ^ local_layer(change, layer, area)
    text_difference = sum(((out_texts - in_texts) + (in_texts - out_texts)).values())
    changed = not difference.is_empty() or text_difference > 0
    rows.append((name, layer, kind, start.flat_counts[layer], change.flat_counts[layer], out_number, in_number,
                 difference.count(), difference.area() * dbu * dbu, text_difference, changed))

# Report the layers
# A layer whose shapes differ but whose merged geometry is equal makes the
# same mask and counts as unchanged.
print("check_masks: layer                   GDS      kind    start shapes  change shapes  out      in       "
      "XOR polygons  XOR area um2  texts  result")
for name, layer, kind, old, new, out, into, polygons, area, texts, changed in rows:
    result = "CHANGED" if changed else ("same geometry" if out or into else "equal")
    print(f"check_masks: {name:<23} {layer[0]:>3}/{layer[1]:<4} {kind:<7} {old:>12}  {new:>13}  {out:>7}  {into:>7}  "
          f"{polygons:>12}  {area:>12.3f}  {texts:>5}  {result}")

changed_rows = [row for row in rows if row[-1]]
masks = [f"{row[0]} {row[1][0]}/{row[1][1]}" for row in changed_rows]
unchanged = [f"{row[0]} {row[1][0]}/{row[1][1]}" for row in rows if not row[-1]]
print(f"check_masks: changed layers ({len(masks)}): {', '.join(masks) or 'none'}")
print(f"check_masks: unchanged layers ({len(unchanged)}): {', '.join(unchanged) or 'none'}")
base_changed = [f"{row[0]} {row[1][0]}/{row[1][1]}" for row in changed_rows if row[2] == "base"]
say(f"compared {len(rows)} layers of {arguments.start} and {arguments.gds}")
if base_changed:
    stop(f"base layers changed ({len(base_changed)}): {', '.join(base_changed)}", 1)
print(f"check_masks: PASS {len(rows)} layers compared, {len(masks)} metal layers changed, "
      f"no base layer changed", flush=True)
