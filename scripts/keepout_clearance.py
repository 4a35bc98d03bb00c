# Keep-out clearance: each layer's spacing from the kit's rules and the
# cells' overhangs, and the rows' clearance from the keep-out edge
#
# The fuse bank may draw any layer below Metal5 up to the keep-out edge,
# with wells, buried layer and devices on nets of its own. Each layer of the
# block keeps the largest of the kit's spacings between that layer and a
# foreign shape; the rule values are read from the kit's DRC settings. The
# rows keep the largest sum of a layer's spacing and the cells' overhang of
# that layer past their boundary, measured in the kit's cell GDS and rounded
# up to whole sites (east) and whole rows (north).
#
#   derive:  write the clearance file and check the floorplan settings
#   check:   compare the committed clearance file and the settings with a
#            new derivation (exit 1 on a difference)
#   measure: the distance of each layer's nearest shape from the keep-out's
#            east and north edges in a GDS
#   table:   the derivation as a reStructuredText table, for the floorplan
#            guide (written by derive, compared by check)

import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
RULES_FILE = os.path.join(PDK, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
CELLS_GDS = os.path.join(PDK, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
CELLS_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
OUTPUT = os.path.join(ROOT, "flow/keepout_clearance.json")
TABLE = os.path.join(ROOT, "doc/keepout_clearance.rst")
CONFIG = os.path.join(ROOT, "flow/config.mk")
BOUNDARY = (189, 4)

# The rules weighed for each layer of the block, each with the foreign shape
# that it spaces the layer from. The layer's clearance is the largest value.
# Rules of thick-oxide and 3.3 V devices are weighed although the block has
# none, since the fuse bank may have them.
LAYERS = {
    "NWell": (31, [
        ("NBL_d", "foreign nBuLay (PWell width between them)"),
        ("NW_b1", "foreign NWell (PWell width between them)"),
        ("PWB_c", "foreign PWell:block"),
        ("NW_d1", "foreign N+Activ inside ThickGateOx"),
        ("NW_f1", "foreign substrate tie inside ThickGateOx"),
        ("NW_d", "foreign N+Activ"),
        ("NW_f", "foreign substrate tie")]),
    "nBuLay": (32, [
        ("NBL_c", "foreign nBuLay (PWell width between them)"),
        ("NBL_d", "foreign NWell (PWell width between them)"),
        ("NBL_e", "foreign N+Activ")]),
    "PWell:block": (46, [
        ("PWB_b", "foreign PWell:block"),
        ("PWB_c", "foreign NWell"),
        ("PWB_e1", "foreign N+Activ inside ThickGateOx")]),
    "ThickGateOx": (44, [
        ("TGO_e", "foreign ThickGateOx"),
        ("TGO_d", "foreign GatPoly over Activ"),
        ("TGO_b", "foreign Activ")]),
    "Activ": (1, [
        ("NBL_e", "foreign nBuLay (to N+Activ)"),
        ("NW_d1", "foreign NWell (to N+Activ inside ThickGateOx)"),
        ("PWB_e1", "foreign PWell:block (to N+Activ inside ThickGateOx)"),
        ("NBL_f", "foreign nBuLay (to P+Activ)"),
        ("NW_d", "foreign NWell (to N+Activ)"),
        ("PWB_e", "foreign PWell:block (to N+Activ)"),
        ("TGO_b", "foreign ThickGateOx"),
        ("Act_b", "foreign Activ"),
        ("Sal_d", "foreign SalBlock"),
        ("pSD_d", "foreign pSD (to N+Activ)"),
        ("Gat_d", "foreign GatPoly")]),
    "GatPoly": (5, [
        ("TGO_d", "foreign ThickGateOx (to GatPoly over Activ)"),
        ("pSD_j", "foreign pSD (to an NFET gate)"),
        ("Gat_b1", "foreign 3.3 V GatPoly over Activ"),
        ("Sal_d", "foreign SalBlock"),
        ("Gat_b", "foreign GatPoly"),
        ("Gat_d", "foreign Activ")]),
    "pSD": (14, [
        ("pSD_j1", "foreign NFET gate inside ThickGateOx"),
        ("pSD_b", "foreign pSD"),
        ("EXTB_c", "foreign EXTBlock"),
        ("pSD_j", "foreign NFET gate"),
        ("pSD_d", "foreign N+Activ")]),
    "Cont": (6, [
        ("Cnt_b1", "foreign Cont in an array"),
        ("Sal_e", "foreign SalBlock"),
        ("Cnt_b", "foreign Cont"),
        ("Cnt_e", "foreign Activ (to Cont on GatPoly)"),
        ("Cnt_f", "foreign GatPoly (to Cont on Activ)")]),
    "Metal1": (8, [
        ("M1_f", "foreign Metal1 wider than 10 um"),
        ("M1_e", "foreign Metal1 wider than 0.3 um"),
        ("M1_i", "foreign 45-degree Metal1"),
        ("M1_b", "foreign Metal1")]),
    "Via1": (19, [
        ("V1_b1", "foreign Via1 in an array"),
        ("V1_b", "foreign Via1")]),
}
for metal, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50)):
    LAYERS[metal] = (number, [
        ("Mn_f", f"foreign {metal} wider than 10 um"),
        ("Mn_e", f"foreign {metal} wider than 0.39 um"),
        ("Mn_i", f"foreign 45-degree {metal}"),
        ("Mn_b", f"foreign {metal}")])
for via, number in (("Via2", 29), ("Via3", 49), ("Via4", 66)):
    LAYERS[via] = (number, [
        ("Vn_b1", f"foreign {via} in an array"),
        ("Vn_b", f"foreign {via}")])
# Layers with no spacing rule: the text layer, the diode recognition layer
# of the antenna cell, and the SRAMs' recognition layers DigiBnd and SRAM.
# They stay out of the keep-out itself.
UNSPACED = {"TEXT": 63, "Recog.diode": 99, "DigiBnd": 16, "SRAM": 25}
# The minimum space of each routing layer, which the router keeps from a
# routing blockage
ROUTER_SPACING = {"Metal1": "M1_b", "Metal2": "Mn_b", "Metal3": "Mn_b", "Metal4": "Mn_b"}


def stop(message):
    print(f"keepout_clearance: FAIL {message}", flush=True)
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    return path


def read_rules():
    rules = json.load(open(require(RULES_FILE)))["drc_rules"]
    values = {}
    for name, (_, weighed) in LAYERS.items():
        for rule, _ in weighed:
            if rule not in rules:
                stop(f"rule {rule} of {name} is not in the kit's DRC settings")
            values[rule] = float(rules[rule])
    return values


def read_site():
    text = open(require(CELLS_LEF)).read()
    match = re.search(r"SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S)
    if not match:
        stop(f"no CoreSite size in {CELLS_LEF}")
    return float(match[1]), float(match[2])


def measure_cells():
    """Each layer's largest overhang past the cell boundary, sideways and up or down, with the cell."""
    layout = db.Layout()
    layout.read(require(CELLS_GDS))
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        stop("the cell GDS has no boundary layer")
    overhang = {}
    cells = 0
    for cell in layout.each_cell():
        if not cell.name.startswith("sg13g2_"):
            continue
        outline = cell.bbox_per_layer(boundary)
        if outline.empty():
            stop(f"cell {cell.name} has no boundary")
        cells += 1
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == BOUNDARY:
                continue
            box = cell.bbox_per_layer(index)
            if box.empty():
                continue
            # Cells are placed mirrored about either axis, so both sides count.
            side = max(outline.left - box.left, box.right - outline.right) * layout.dbu
            end = max(outline.bottom - box.bottom, box.top - outline.top) * layout.dbu
            entry = overhang.setdefault(info.layer, {"side": (-1e9, ""), "end": (-1e9, "")})
            if side > entry["side"][0] + 1e-9:
                entry["side"] = (round(side, 3), cell.name)
            if end > entry["end"][0] + 1e-9:
                entry["end"] = (round(end, 3), cell.name)
    if cells == 0:
        stop("no sg13g2_ cell in the cell GDS")
    return cells, overhang


def read_settings():
    settings = {}
    for line in open(require(CONFIG)):
        match = re.match(r"export (\w+) \??=(.*)", line)
        if match:
            settings[match[1]] = match[2].strip()
    try:
        east, north = (float(value) for value in settings["FLOORPLAN_KEEPOUT_CLEARANCE"].split())
        routing = float(settings["FLOORPLAN_KEEPOUT_ROUTING_CLEARANCE"])
    except (KeyError, ValueError) as error:
        stop(f"the floorplan settings lack a clearance: {error}")
    return east, north, routing


def derive():
    values = read_rules()
    site_width, row_height = read_site()
    cells, overhang = measure_cells()
    numbers = {number for number, _ in LAYERS.values()} | set(UNSPACED.values())
    unknown = sorted(number for number in overhang if number not in numbers)
    if unknown:
        stop(f"the cells draw layers {unknown}, which have no clearance here")
    layers = {}
    for name, (number, weighed) in LAYERS.items():
        ranked = sorted(weighed, key=lambda item: -values[item[0]])
        rule, foreign = ranked[0]
        entry = {"gds_layer": number, "clearance_um": values[rule], "rule": rule.replace("_", "."),
                 "against": foreign,
                 "weighed": [{"rule": item.replace("_", "."), "um": values[item], "against": text}
                             for item, text in ranked]}
        if number in overhang:
            entry["overhang_side_um"], entry["overhang_side_cell"] = overhang[number]["side"]
            entry["overhang_end_um"], entry["overhang_end_cell"] = overhang[number]["end"]
        layers[name] = entry
    for name, number in UNSPACED.items():
        entry = {"gds_layer": number, "clearance_um": 0.0, "rule": None, "against": "no spacing rule", "weighed": []}
        if number in overhang:
            entry["overhang_side_um"], entry["overhang_side_cell"] = overhang[number]["side"]
            entry["overhang_end_um"], entry["overhang_end_cell"] = overhang[number]["end"]
        layers[name] = entry
    # The rows keep the largest overhang plus spacing of any layer in the cells.
    in_cells = [name for name, entry in layers.items() if "overhang_side_um" in entry]
    east_layer = max(in_cells, key=lambda name: layers[name]["overhang_side_um"] + layers[name]["clearance_um"])
    north_layer = max(in_cells, key=lambda name: layers[name]["overhang_end_um"] + layers[name]["clearance_um"])
    east_need = layers[east_layer]["overhang_side_um"] + layers[east_layer]["clearance_um"]
    north_need = layers[north_layer]["overhang_end_um"] + layers[north_layer]["clearance_um"]
    east_sites = math.ceil(round(east_need / site_width, 6))
    north_rows = math.ceil(round(north_need / row_height, 6))
    # Metal1 to Metal4 strips: the clearance less the router's own spacing,
    # the widest of the four layers
    routing = max(layers[name]["clearance_um"] - values[rule] for name, rule in ROUTER_SPACING.items())
    routing = math.ceil(round(routing / 0.005, 6)) * 0.005
    return {
        "generated_by": "scripts/keepout_clearance.py derive; do not edit",
        "source": {"rules": "the kit's DRC settings (sg13g2_tech_default.json)",
                   "cells": f"the kit's standard cell GDS, {cells} cells, overhang past the boundary layer 189/4"},
        "site_um": site_width, "row_um": row_height,
        "rows": {"east": {"layer": east_layer, "need_um": round(east_need, 3), "sites": east_sites,
                          "clearance_um": round(east_sites * site_width, 3)},
                 "north": {"layer": north_layer, "need_um": round(north_need, 3), "rows": north_rows,
                           "clearance_um": round(north_rows * row_height, 3)}},
        "routing_strip_um": round(routing, 3),
        "layers": layers,
    }


def compare_settings(result):
    east, north, routing = read_settings()
    wanted = (result["rows"]["east"]["clearance_um"], result["rows"]["north"]["clearance_um"], result["routing_strip_um"])
    actual = (east, north, routing)
    names = ("east rows", "north rows", "Metal1 to Metal4 strip")
    wrong = [f"{name} {have:.3f} um, derived {want:.3f} um" for name, have, want in zip(names, actual, wanted)
             if abs(have - want) > 1e-6]
    for line in wrong:
        print(f"keepout_clearance: settings differ: {line}", flush=True)
    return not wrong


def table(result):
    lines = [".. Generated by scripts/keepout_clearance.py derive from the kit's rules and cells; do not edit.", ""]
    rows = []
    for name, entry in result["layers"].items():
        weighed = ", ".join(f"{item['rule']} {item['um']:.2f}" for item in entry["weighed"][1:]) or "-"
        side = f"{entry['overhang_side_um']:.3f}" if "overhang_side_um" in entry else "none in cells"
        end = f"{entry['overhang_end_um']:.3f}" if "overhang_end_um" in entry else "-"
        rows.append((name, f"{entry['clearance_um']:.2f}", entry["rule"] or "-", entry["against"], side, end, weighed))
    header = ("layer", "clearance um", "rule", "from a", "overhang side um", "overhang end um", "also weighed (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    east, north = result["rows"]["east"], result["rows"]["north"]
    lines += ["", f"Rows: {east['layer']} {east['need_um']:.2f} um beside a cell ({east['sites']} sites of "
              f"{result['site_um']:.2f} um, {east['clearance_um']:.2f} um, east) and {north['layer']} "
              f"{north['need_um']:.2f} um above or below it ({north['rows']} row of {result['row_um']:.2f} um, "
              f"{north['clearance_um']:.2f} um, north). Metal1 to Metal4 strips {result['routing_strip_um']:.2f} um.", ""]
    return "\n".join(lines)


def measure(gds, keepout, reach):
    layout = db.Layout()
    layout.read(require(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    box = db.DBox(*keepout).to_itype(layout.dbu)
    area = box.enlarged(round(reach / layout.dbu), round(reach / layout.dbu))
    names = {entry["gds_layer"]: name for name, entry in json.load(open(require(OUTPUT)))["layers"].items()}
    print(f"{'layer':<16} {'east um':>9} {'north um':>9} {'inside um2':>10}  (nearest shape within {reach} um)")
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        if info.layer in (67, 125, 126, 133, 134) or (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec_overlapping(index, area)) & db.Region(area)
        if region.is_empty():
            continue
        inside = (region & db.Region(box)).area() * layout.dbu ** 2
        east = [polygon.bbox().left - box.right for polygon in region.each() if polygon.bbox().bottom < box.top]
        north = [polygon.bbox().bottom - box.top for polygon in region.each() if polygon.bbox().left < box.right]
        label = f"{names.get(info.layer, 'layer')} {info.layer}/{info.datatype}"
        print(f"{label:<16} {min(east) * layout.dbu if east else float('nan'):9.3f} "
              f"{min(north) * layout.dbu if north else float('nan'):9.3f} {inside:10.3f}")


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["derive", "check", "measure", "table"])
parser.add_argument("--gds", help="GDS to measure")
parser.add_argument("--keepout", nargs=4, type=float, default=[0, 0, 364.32, 287.28], metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--reach", type=float, default=25.0, help="how far from the keep-out to look, in um")
arguments = parser.parse_args()

if arguments.mode == "measure":
    if not arguments.gds:
        stop("measure needs --gds")
    measure(arguments.gds, arguments.keepout, arguments.reach)
    sys.exit(0)
result = derive()
if arguments.mode == "derive":
    with open(OUTPUT, "w") as stream:
        json.dump(result, stream, indent=1)
        stream.write("\n")
    with open(TABLE, "w") as stream:
        stream.write(table(result))
    print(f"keepout_clearance: wrote {os.path.relpath(OUTPUT, ROOT)} and {os.path.relpath(TABLE, ROOT)}")
    east, north = result["rows"]["east"], result["rows"]["north"]
    print(f"keepout_clearance: rows east {east['need_um']:.3f} um ({east['layer']}) = {east['sites']} sites "
          f"{east['clearance_um']:.2f} um; north {north['need_um']:.3f} um ({north['layer']}) = {north['rows']} rows "
          f"{north['clearance_um']:.2f} um; Metal1 to Metal4 strips {result['routing_strip_um']:.3f} um")
    sys.exit(0 if compare_settings(result) else 1)
if arguments.mode == "table":
    print(table(result))
    sys.exit(0)
# check
committed = json.load(open(require(OUTPUT)))
same = committed == json.loads(json.dumps(result))
print(f"keepout_clearance: committed clearance file {'equals' if same else 'DIFFERS FROM'} a new derivation")
same_table = open(require(TABLE)).read() == table(result)
print(f"keepout_clearance: committed table {'equals' if same_table else 'DIFFERS FROM'} a new derivation")
same = same and same_table
settings = compare_settings(result)
print(f"keepout_clearance: {'PASS' if same and settings else 'FAIL'}")
sys.exit(0 if same and settings else 1)
