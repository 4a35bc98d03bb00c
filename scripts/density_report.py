# Density report of a layout

import argparse
import glob
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout")
DECK_RUNNER = os.path.join(KIT, "tech/drc/run_drc.py")
RULE_VALUES = os.path.join(KIT, "tech/drc/rule_decks/sg13g2_tech_default.json")
CELL_RULE_VALUES = os.path.join(KIT, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")

# Layers as the density deck derives them
# Each layer is the union of its shapes less its slits, given as
# (layer, datatype) pairs.
LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
    "LBE": ([(157, 0)], []),
}
PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)
CHIP_LAYER = "TopMetal2"

# Density rules of the deck
# Each rule is (name, layer, value key, min or max, global or window). A
# window rule takes its window width from the key of its group.
WINDOW_KEYS = {"AFil": "AFil_g_w", "MFil": "MFil_h_w"}
RULES = [
    ("AFil.g", "Activ", "AFil_g", "min", "global"),
    ("AFil.g1", "Activ", "AFil_g1", "max", "global"),
    ("AFil.g2", "Activ", "AFil_g2", "min", "window"),
    ("AFil.g3", "Activ", "AFil_g3", "max", "window"),
    ("GFil.g", "GatPoly", "GFil_g", "min", "global"),
    ("M1.j", "Metal1", "M1_j", "min", "global"),
    ("M1.k", "Metal1", "M1_k", "max", "global"),
]
for number in range(2, 6):
    RULES += [(f"M{number}.j", f"Metal{number}", "Mn_j", "min", "global"),
              (f"M{number}.k", f"Metal{number}", "Mn_k", "max", "global")]
for number in range(1, 6):
    RULES += [(f"M{number}Fil.h", f"Metal{number}", "MFil_h", "min", "window"),
              (f"M{number}Fil.k", f"Metal{number}", "MFil_k", "max", "window")]
RULES += [
    ("TM1.c", "TopMetal1", "TM1_c", "min", "global"),
    ("TM1.d", "TopMetal1", "TM1_d", "max", "global"),
    ("TM2.c", "TopMetal2", "TM2_c", "min", "global"),
    ("TM2.d", "TopMetal2", "TM2_d", "max", "global"),
    ("LBE.i", "LBE", "LBE_i", "max", "global"),
]

# Slit rules, one a metal, on drawn shapes only
SLIT_RULES = {"Metal1": "Slt.i_M1", "Metal2": "Slt.i_M2", "Metal3": "Slt.i_M3", "Metal4": "Slt.i_M4",
              "Metal5": "Slt.i_M5", "TopMetal1": "Slt.i_TM1", "TopMetal2": "Slt.i_TM2"}

# Tolerances of the deck's printed figures, in percent
LOG_TOLERANCE = 0.006
MARKER_TOLERANCE = 0.001


class ReportError(Exception):
    pass


def say(text):
    print(f"density: {text}", flush=True)


def window_group(rule):
    return "AFil" if rule.startswith("AFil") else "MFil"


def rule_values():
    try:
        with open(RULE_VALUES) as handle:
            values = dict(json.load(handle)["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"cannot read the rule values of {RULE_VALUES}: {error}")

    # Let the cell library's values override the defaults
    # The deck reads both files this way, so a value changed in the cell
    # library file holds for its rules too.
    if os.path.exists(CELL_RULE_VALUES):
        try:
            with open(CELL_RULE_VALUES) as handle:
                values.update(json.load(handle).get("drc_rules", {}))
        except (OSError, ValueError) as error:
            raise ReportError(f"cannot read the rule values of {CELL_RULE_VALUES}: {error}")
    return values


def limit_of(values, key):
    try:
        return float(values[key])
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"the kit gives no number for {key} in {RULE_VALUES}")


def shapes(layout, top, pairs, store=None):
    # Give each layer a region of its own, because Region.insert() of a
    # recursive iterator gave a wrong TopMetal1 area on these layouts.
    region = None
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        part = db.Region(top.begin_shapes_rec(index), store) if store else db.Region(top.begin_shapes_rec(index))
        region = part if region is None else region + part
    return region if region is not None else db.Region()


def chip_of(layout, top):
    for name, pair in (("prBoundary", PR_BOUNDARY), ("EdgeSeal boundary", SEAL_BOUNDARY)):
        region = shapes(layout, top, [pair])
        if not region.is_empty():
            return name, region
    return "layout extent", db.Region(top.bbox())


def windows_of(box, size, step):
    # Place the windows as the deck does
    # The grid starts at the lower left corner. Where it does not reach the
    # top or right edge, a row, a column and a corner pair are added that
    # end on that edge, and any window that leaves the box is dropped.
    width, height = box.width(), box.height()
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    left = box.left - (0 if width >= size else (size - step) // 2)
    bottom = box.bottom - (0 if height >= size else (size - step) // 2)
    top_row = bottom + max(height - size, 0)
    right_column = left + max(width - size, 0)
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step

    groups = [(left, bottom, count_x, count_y)]
    if need_top:
        groups.append((left, top_row, max(2, count_x), 1))
    if need_right:
        groups.append((right_column, bottom, 1, max(2, count_y)))
    if (need_top and width > size) or (need_right and height > size):
        groups.append((right_column, top_row, 1, 2))

    windows = []
    for x0, y0, columns, rows in groups:
        for column in range(columns):
            for row in range(rows):
                window = db.Box(x0 + column * step, y0 + row * step, x0 + column * step + size, y0 + row * step + size)
                if window.inside(box) and window not in windows:
                    windows.append(window)
    return windows


def window_densities(material, chip, windows):
    densities = []
    for window in windows:
        clipped = chip & db.Region(window)
        window_area = clipped.area()
        if window_area == 0:
            continue
        if clipped.is_box():
            material_area = material.area(clipped.bbox())
        else:
            material_area = (material & clipped).area()
        densities.append((window, 100.0 * material_area / window_area))
    return densities


def plate_figures(layout, top, layer, union, width, store):
    # Find the plates wider than the rule's width and their slit share
    # A plate is what survives an opening by half the width on each side.
    # The layer with its fill holds every plate of the drawn shapes, so
    # where it has none the drawn shapes are not merged again.
    half = width // 2
    if union.merged().with_bbox_min(width, None, False).sized(-half).sized(half).is_empty():
        return 0, 0, []
    drawn = shapes(layout, top, [(layer, 0)], store)
    slits = shapes(layout, top, [(layer, 24)], store)
    plates = drawn.merged().with_bbox_min(width, None, False).sized(-half).sized(half)
    plates.flatten()
    ratios = []
    bare = 0
    for plate in plates.each_merged():
        slit_area = (slits & db.Region(plate)).area() if not slits.is_empty() else 0
        if slit_area == 0:
            bare += 1
        else:
            ratios.append(100.0 * slit_area / plate.area())
    return bare + len(ratios), bare, ratios


def micron_box(box, dbu):
    return [round(box.left * dbu, 3), round(box.bottom * dbu, 3), round(box.right * dbu, 3), round(box.top * dbu, 3)]


def status_of(violated, kind, scope):
    if not violated:
        return "PASS"
    return "BELOW" if kind == "min" and scope == "global" else "FAIL"


def figure_text(value):
    return "  none " if value is None else f"{value:6.2f}%"


def run_deck(gds, top, work, threads):
    deck_dir = os.path.join(work, "deck")
    deck_log = os.path.join(work, "deck.log")
    shutil.rmtree(deck_dir, ignore_errors=True)
    os.makedirs(deck_dir)
    command = [sys.executable, DECK_RUNNER, f"--path={gds}", f"--topcell={top}", "--density_only",
               f"--density_thr={threads}", f"--run_dir={deck_dir}"]
    say(f"running the kit's density deck on {threads} threads, log {deck_log}")
    start = time.time()
    with open(deck_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    say(f"deck finished in {seconds:.0f} s with exit {status}")

    # The runner exits 1 on violations as well as on a crash, so the
    # report database and the log's density table decide whether it ran.
    if status not in (0, 1):
        raise ReportError(f"the deck exited {status}, see {deck_log}")
    reports = glob.glob(os.path.join(deck_dir, "*.lyrdb"))
    if len(reports) != 1:
        raise ReportError(f"the deck wrote {len(reports)} report databases in {deck_dir}, not one (see {deck_log})")
    markers = read_markers(reports[0])
    if (status == 1) != bool(markers):
        raise ReportError(f"the deck exited {status} with {len(markers)} markers in {reports[0]}")
    with open(deck_log, errors="replace") as log:
        table = {match.group(1): float(match.group(2))
                 for match in re.finditer(r"(\w+)\s+Density % =\s*([0-9.]+)%", log.read())}
    if not table:
        raise ReportError(f"the deck printed no density table in {deck_log}")
    return {"command": command, "exit": status, "seconds": round(seconds, 1), "report": reports[0],
            "log": deck_log, "markers": markers, "table": table}


def read_markers(path):
    # Read every marker of the report database
    # A marker gives its rule, its window or chip box, and the ratio the
    # deck found, where it gives one.
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot parse {path}: {error}")
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        raise ReportError(f"{path} is no report database")

    markers = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not category:
            raise ReportError(f"{path} holds a marker without a rule")
        box = None
        ratio = None
        for value in values:
            shape = re.match(r"(polygon|box): \(([^/]*).*\)$", value)
            if shape:
                try:
                    points = [[float(number) for number in point.split(",")] for point in shape.group(2).split(";")]
                except ValueError:
                    raise ReportError(f"cannot read the marker {value} of {category} in {path}")
                box = [min(x for x, y in points), min(y for x, y in points),
                       max(x for x, y in points), max(y for x, y in points)]
            ratio_text = re.search(r"ratio_percent\s*:\s*([0-9.]+)", value)
            if ratio_text:
                ratio = float(ratio_text.group(1))
        markers.setdefault(category, []).append({"box": box, "ratio": ratio})
    return markers


def same_box(first, second, dbu):
    return first is not None and all(abs(a - b) <= dbu for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="Density of a layout against the kit's density rules")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--json")
    arguments = parser.parse_args()

    try:
        return report(arguments)
    except ReportError as error:
        say(f"ERROR {arguments.level}: {error}")
    except Exception:
        traceback.print_exc()
    say(f"FAIL {arguments.level}: no density report")
    return 2


def report(arguments):
    start = time.time()
    if not os.path.isfile(arguments.gds):
        raise ReportError(f"no GDS at {arguments.gds}")
    os.makedirs(arguments.work, exist_ok=True)
    values = rule_values()

    # Read the layout
    say(f"{arguments.level}: reading {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise ReportError(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        raise ReportError(f"no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    # Take the chip area as the deck does
    chip_source, chip = chip_of(layout, top)
    chip_box = chip.bbox()
    chip_area = chip.area()
    if chip_area == 0:
        raise ReportError(f"the chip area of {arguments.top} is empty")
    say(f"chip area from the {chip_source}: {chip_area * dbu * dbu:.2f} um2, box {micron_box(chip_box, dbu)}")

    # Place the windows of each window group
    windows = {}
    for group, key in WINDOW_KEYS.items():
        size = round(limit_of(values, key) / dbu)
        windows[group] = windows_of(chip_box, size, size // 2)
        say(f"{group} windows: {len(windows[group])} of {limit_of(values, key):g} um stepped by {size // 2 * dbu:g} um")

    # Figure every rule, one layer at a time
    slit_limit = 100.0 * limit_of(values, "Slt_i")
    plate_width = round(limit_of(values, "Slt_i_w") / dbu)
    results = []
    figured = {}
    layer_figures = []
    for layer_name, (pairs, slit_pairs) in LAYERS.items():
        layer_start = time.time()
        union = shapes(layout, top, pairs, store)
        slits = shapes(layout, top, slit_pairs, store)
        material = union - slits if not slits.is_empty() else union
        area = material.area()
        global_density = 100.0 * area / chip_area
        per_group = {}
        for rule, rule_layer, key, kind, scope in RULES:
            if rule_layer != layer_name:
                continue
            limit = 100.0 * limit_of(values, key)
            window_list = []
            where = None
            if scope == "global":
                figure = global_density
            else:
                group = window_group(rule)
                if group not in per_group:
                    per_group[group] = window_densities(material, chip, windows[group])
                window_list = per_group[group]
                if not window_list:
                    figure = None
                else:
                    pick = min if kind == "min" else max
                    where, figure = pick(window_list, key=lambda entry: entry[1])
            violated = figure is not None and (figure < limit if kind == "min" else figure > limit)
            counted = layer_name != CHIP_LAYER
            entry = {"rule": rule, "layer": layer_name, "kind": kind, "scope": scope, "figure": figure,
                     "limit": limit, "violated": violated, "status": status_of(violated, kind, scope),
                     "verdict": counted,
                     "windows": [{"box": micron_box(window, dbu), "density": density,
                                  "violated": density < limit if kind == "min" else density > limit}
                                 for window, density in window_list]}
            note = ""
            if where is not None:
                note = f"  at {micron_box(where, dbu)[:2]}"
            if not counted:
                drawn = global_density > 0
                note += f"  (chip layer, {'drawn here' if drawn else 'the block draws none'}, not in the verdict)"
            say(f"{rule:<9} {figure_text(figure)}  {limit:6.2f}%  {kind}  {scope:<6}  {entry['status']}{note}")
            results.append(entry)
            figured[rule] = entry

        # Figure the slit share of the wide plates
        # The deck checks only plates that hold slits, so a plate without
        # one is counted but passes, as it does there.
        if layer_name in SLIT_RULES:
            rule = SLIT_RULES[layer_name]
            plates, bare, ratios = plate_figures(layout, top, pairs[0][0], union, plate_width, store)
            figure = min(ratios) if ratios else None
            violated = figure is not None and figure < slit_limit
            counted = layer_name != CHIP_LAYER
            entry = {"rule": rule, "layer": layer_name, "kind": "min", "scope": "plate", "figure": figure,
                     "limit": slit_limit, "violated": violated, "status": status_of(violated, "min", "plate"),
                     "verdict": counted, "plates": plates, "plates_without_slit": bare, "windows": []}
            note = f"  ({plates} plates wider than {plate_width * dbu:g} um, {bare} without slit)"
            if not counted:
                note += "  (chip layer, not in the verdict)"
            say(f"{rule:<9} {figure_text(figure)}  {slit_limit:6.2f}%  min  plate   {entry['status']}{note}")
            results.append(entry)
            figured[rule] = entry

        layer_figures.append({"layer": layer_name, "area": area * dbu * dbu, "density": global_density})
        say(f"{layer_name} figured in {time.time() - layer_start:.1f} s")

    own_seconds = time.time() - start
    say(f"own figures done in {own_seconds:.0f} s")

    # Run the kit's deck
    deck = run_deck(os.path.abspath(arguments.gds), arguments.top, arguments.work, arguments.threads)

    # Cross-check the own figures with the deck
    # Every rule must be violated in both or in neither, each marker must
    # sit on a window or chip box of the own figures with the same ratio,
    # and each global figure must match the deck's table.
    mismatches = []
    markers = deck["markers"]
    for rule in sorted(set(markers) - set(figured)):
        mismatches.append(f"{rule}: the deck reports {len(markers[rule])} markers of a rule that has no figure here")
    for entry in results:
        rule = entry["rule"]
        entry["deck"] = rule in markers
        found = []
        if entry["violated"] != entry["deck"]:
            if entry["violated"]:
                found.append(f"{rule}: the own figure {entry['figure']:.3f}% misses {entry['limit']:.2f}%, "
                             "the deck reports nothing")
            else:
                found.append(f"{rule}: the deck reports {len(markers[rule])} markers, "
                             f"the own figure {figure_text(entry['figure']).strip()} meets {entry['limit']:.2f}%")
        for marker in markers.get(rule, []):
            if entry["scope"] == "plate":
                continue
            if marker["box"] is None or marker["ratio"] is None:
                found.append(f"{rule}: a marker without a box or ratio in {deck['report']}")
                continue
            if entry["scope"] == "global":
                expected = [(micron_box(chip_box, dbu), entry["figure"])]
            else:
                expected = [(window["box"], window["density"]) for window in entry["windows"]]
            match = [density for box, density in expected if same_box(marker["box"], box, dbu)]
            if not match:
                found.append(f"{rule}: the deck's window {marker['box']} is not one of the own windows")
            elif abs(match[0] - marker["ratio"]) > MARKER_TOLERANCE:
                place = "window" if entry["scope"] == "window" else "chip box"
                found.append(f"{rule}: {place} {marker['box']} is {marker['ratio']:.3f}% in the deck, "
                             f"{match[0]:.3f}% here")
        if entry["scope"] == "window":
            flagged = [window["box"] for window in entry["windows"] if window["violated"]]
            reported = [marker["box"] for marker in markers.get(rule, [])]
            for box in flagged:
                if not any(same_box(other, box, dbu) for other in reported):
                    found.append(f"{rule}: own window {box} misses the limit, the deck does not report it")
        if not entry["verdict"]:
            for text in found:
                say(f"cross-check, not in the verdict: {text}")
        else:
            mismatches += found
    for layer in layer_figures:
        name = layer["layer"]
        if name not in deck["table"]:
            text = f"{name}: the deck's table has no density"
        elif abs(deck["table"][name] - layer["density"]) > LOG_TOLERANCE:
            text = f"{name}: {deck['table'][name]:.2f}% in the deck's table, {layer['density']:.3f}% here"
        else:
            continue
        if name == CHIP_LAYER:
            say(f"cross-check, not in the verdict: {text}")
        else:
            mismatches.append(text)
    for text in mismatches:
        say(f"CROSS-CHECK {text}")

    # Print the table
    print()
    print(f"Density of {arguments.level} ({arguments.gds})")
    print(f"{'rule':<10}{'layer':<11}{'figure':>9}{'limit':>9}  {'kind':<5}{'scope':<8}{'status':<7}{'deck':<10}verdict")
    for entry in results:
        deck_text = "reported" if entry["deck"] else "-"
        print(f"{entry['rule']:<10}{entry['layer']:<11}{figure_text(entry['figure']):>9}{entry['limit']:8.2f}%  "
              f"{entry['kind']:<5}{entry['scope']:<8}{entry['status']:<7}{deck_text:<10}"
              f"{'counts' if entry['verdict'] else 'chip layer'}")
    print()

    # Decide
    failed = [entry["rule"] for entry in results if entry["verdict"] and entry["status"] == "FAIL"]
    reported = [entry["rule"] for entry in results if entry["verdict"] and entry["deck"]
                and not (entry["kind"] == "min" and entry["scope"] == "global")]
    below = [entry["rule"] for entry in results if entry["verdict"] and entry["status"] == "BELOW"]
    failing = sorted(set(failed) | set(reported), key=[entry["rule"] for entry in results].index)
    verdict = "FAIL" if failing or mismatches else "PASS"

    if arguments.json:
        summary = {"level": arguments.level, "gds": os.path.abspath(arguments.gds), "top": arguments.top,
                   "chip": {"source": chip_source, "box": micron_box(chip_box, dbu),
                            "area": chip_area * dbu * dbu},
                   "layers": layer_figures, "rules": results,
                   "deck": {key: deck[key] for key in ("command", "exit", "seconds", "report", "log", "table")},
                   "deck_rules": sorted(markers), "mismatches": mismatches, "failed": failing, "below": below,
                   "verdict": verdict, "seconds": round(time.time() - start, 1)}
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=1)
        say(f"figures written to {arguments.json}")

    if below:
        say(f"below global minimum, for the chip to close: {' '.join(below)}")
    if mismatches:
        say(f"FAIL {arguments.level}: {len(mismatches)} cross-check mismatches, the figures are not trustworthy")
        return 1
    if failing:
        say(f"FAIL {arguments.level}: {' '.join(failing)} violated ({time.time() - start:.0f} s)")
        return 1
    say(f"PASS {arguments.level}: no window rule or global maximum violated ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
