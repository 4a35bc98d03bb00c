# DRC of the block against a fuse bank stand-in

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
STANDIN_CELL = "fuse_bank_standin"
WINDOW_CELL = "fuse_bank_window"

# Latch-up rules LU.a and LU.b look farthest, 20 um, so a shape cut off at the
# clip edge can raise a marker up to that far inside it.
LATCHUP_UM = 20.0


def say(message):
    print(f"fuse_bank_drc: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def kit_layers(lyp_path):
    """Map each drawing layer name of the kit to its GDS layer and datatype."""
    layers = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"(\w+)\.drawing", name)
        numbers = re.match(r"(\d+)/(\d+)", source)
        if match and numbers:
            layers[match.group(1)] = (int(numbers.group(1)), int(numbers.group(2)))
    if not layers:
        fail(f"no drawing layers in {lyp_path}")
    return layers


def read_standin(path, layers):
    with open(path, newline="") as table:
        lines = [(number, line) for number, line in enumerate(table, start=1)
                 if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        fail(f"{path}: no header")
    header = next(csv.reader([lines[0][1]]))
    if header != ["structure", "layer", "net", "x0", "y0", "x1", "y1", "nx", "ny", "px", "py"]:
        fail(f"{path}: line {lines[0][0]}: unexpected header {header}")
    rows = []
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        try:
            structure, layer, net = fields[:3]
            x0, y0, x1, y1, px, py = (float(fields[index]) for index in (3, 4, 5, 6, 9, 10))
            nx, ny = int(fields[7]), int(fields[8])
        except (IndexError, ValueError) as error:
            fail(f"{path}: line {number} not understood ({error}): {line.strip()}")
        if len(fields) != len(header):
            fail(f"{path}: line {number} has {len(fields)} fields, not {len(header)}")
        if layer not in layers:
            fail(f"{path}: line {number}: {layer} is not a drawing layer of the kit")
        if x1 <= x0 or y1 <= y0 or nx < 1 or ny < 1:
            fail(f"{path}: line {number}: empty rectangle or array: {line.strip()}")
        for i in range(nx):
            for j in range(ny):
                rows.append((structure, layer, net, x0 + i * px, y0 + j * py, x1 + i * px, y1 + j * py))
    if not rows:
        fail(f"{path}: no rectangles")
    return rows


def draw_standin(layout, rectangles, layers, keepout, grow_nbulay):
    """Draw the stand-in into its own cell and return that cell."""
    cell = layout.create_cell(STANDIN_CELL)
    width, height = keepout
    edge_rows = {}
    for structure, layer, net, x0, y0, x1, y1 in rectangles:

        # Check the rectangle stays in the keep-out
        if x0 < -1e-6 or y0 < -1e-6 or x1 > width + 1e-6 or y1 > height + 1e-6:
            fail(f"stand-in {structure} {layer} {net} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}) leaves the keep-out")
        if abs(x1 - width) < 0.05 or abs(y1 - height) < 0.05:
            edge_rows.setdefault(layer, set()).update(
                side for side, near in (("east", abs(x1 - width) < 0.05), ("north", abs(y1 - height) < 0.05)) if near)

        # Grow nBuLay past the keep-out edges for the fault run
        if layer == "nBuLay" and grow_nbulay:
            if abs(x1 - width) < 1e-6:
                x1 += grow_nbulay
            if abs(y1 - height) < 1e-6:
                y1 += grow_nbulay
        cell.shapes(layout.layer(*layers[layer])).insert(db.DBox(x0, y0, x1, y1))

    # Report which layers reach each edge
    for side in ("east", "north"):
        names = sorted(layer for layer, sides in edge_rows.items() if side in sides)
        say(f"stand-in reaches the {side} edge within 0.05 um on {len(names)} layers: {' '.join(names)}")
    return cell


def expected_parts():
    """List the parts that the kit's runner starts, one for each table and one for the extra rules."""
    parts = ["sg13g2_maximal"]
    for group in ("feol", "beol", "forbidden", "geometry", "pin"):
        for name in sorted(os.listdir(os.path.join(KIT, "drc/rule_decks", group))):
            if name.endswith(".drc"):
                words = name[:-4].split("_")
                parts.append("_".join(words[2:]) if len(words) >= 3 else name[:-4])
    return parts


def run_kit_drc(gds, top, run_dir, threads, log_path):
    """Run the kit's DRC (every table and the extra rules, density left out) and return its report."""
    command = [sys.executable, os.path.join(KIT, "drc/run_drc.py"), f"--path={gds}", f"--topcell={top}",
               f"--run_dir={run_dir}", f"--mp={threads}", "--density_thr=1", "--no_density",
               "--run_mode=flat"]
    if os.path.isdir(run_dir):
        shutil.rmtree(run_dir)
    say(f"running the kit's DRC on {os.path.basename(gds)} in {threads} processes")
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    say(f"kit's DRC exit status {status} after {time.time() - started:.0f} s, log {log_path}")

    # Refuse a run in which a part failed
    with open(log_path) as log:
        text = log.read()
    broken = [line for line in text.splitlines() if "exception" in line.lower() or "Traceback" in line]
    if broken or status not in (0, 1):
        fail(f"the kit's DRC did not complete: {broken[:3] or ['exit status ' + str(status)]}")
    reports = [name for name in os.listdir(run_dir) if name.endswith(".lyrdb")]
    if len(reports) != 1:
        fail(f"expected one merged report in {run_dir}, found {reports}")
    parts = expected_parts()
    for part in parts:
        part_log = os.path.join(run_dir, f"{os.path.splitext(os.path.basename(gds))[0]}_{top}_{part}.log")
        if not os.path.isfile(part_log) or "completed in" not in open(part_log, errors="replace").read():
            fail(f"part {part} of the kit's DRC left no finished log ({part_log})")
    say(f"{len(parts)} parts finished, the extra rules among them")
    return os.path.join(run_dir, reports[0])


def read_markers(report_path):
    """Return (rule, box in um) for every marker of the report."""
    database = rdb.ReportDatabase("")
    database.load(report_path)
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_path():
                box += value.path().bbox()
        if box.empty():
            fail(f"marker of rule {rule} in {report_path} has no shape")
        markers.append((rule, box))
    return markers


def count_rules(markers):
    counts = {}
    for rule, _ in markers:
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def print_counts(title, counts):
    say(f"{title}: {sum(counts.values())} markers")
    for rule in sorted(counts):
        say(f"  {rule:24s} {counts[rule]}")


def main():
    parser = argparse.ArgumentParser(description="DRC of the block against a fuse bank stand-in")
    parser.add_argument("--standin", default=os.path.join(ROOT, "tests/cases/fuse_bank_standin.csv"))
    parser.add_argument("--gds", help="filled GDS of the block; without it only the stand-in is checked")
    parser.add_argument("--top", default="tical")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keepout", nargs=2, type=float, default=[364.32, 287.28], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--reach", type=float, default=50.0, help="um of the block kept beyond the keep-out edges")
    parser.add_argument("--grow-nbulay", type=float, default=0.0,
                        help="um by which the stand-in's nBuLay is grown past the keep-out edges (fault run)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # Read the stand-in
    layers = kit_layers(os.path.join(KIT, "sg13g2.lyp"))
    rectangles = read_standin(args.standin, layers)
    say(f"stand-in {args.standin}: {len(rectangles)} rectangles on "
        f"{len({row[1] for row in rectangles})} layers, keep-out {args.keepout[0]:.2f} x {args.keepout[1]:.2f} um")
    if args.grow_nbulay:
        say(f"fault run: nBuLay grown {args.grow_nbulay:.3f} um past the keep-out edges")

    # Check the stand-in alone
    standin = db.Layout()
    standin.dbu = 0.001
    draw_standin(standin, rectangles, layers, args.keepout, args.grow_nbulay)
    standin_gds = os.path.join(args.out, "standin.gds")
    standin.write(standin_gds)
    report = run_kit_drc(standin_gds, STANDIN_CELL, os.path.join(args.out, "drc_standin"), args.threads,
                         os.path.join(args.out, "drc_standin.log"))
    standin_counts = count_rules(read_markers(report))
    print_counts("stand-in alone", standin_counts)
    if args.gds is None:
        say(f"{'PASS' if not standin_counts else 'FAIL'} stand-in alone, {time.time() - started:.0f} s")
        return 0 if not standin_counts else 1

    # Clip the block around the keep-out
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    if args.reach < 2 * LATCHUP_UM:
        fail(f"--reach {args.reach} um leaves no window beyond the clip artifacts ({LATCHUP_UM} um)")
    width, height = args.keepout
    clip_box = db.DBox(0, 0, width + args.reach, height + args.reach)
    say(f"reading {args.gds}")
    block = db.Layout()
    block.read(args.gds)
    top = block.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    if abs(block.dbu - 0.001) > 1e-9:
        fail(f"database unit {block.dbu} um, expected 0.001")
    window = block.cell(block.clip(top.cell_index(), clip_box))
    window.name = WINDOW_CELL
    say(f"clipped {args.top} to ({clip_box.left:.2f} {clip_box.bottom:.2f}) ({clip_box.right:.2f} {clip_box.top:.2f}) um, "
        f"markers within {LATCHUP_UM:.0f} um of its east and north edges are clip artifacts")

    # Merge the stand-in into the clipped block
    standin_cell = draw_standin(block, rectangles, layers, args.keepout, args.grow_nbulay)
    window.insert(db.CellInstArray(standin_cell.cell_index(), db.Trans()))
    window_gds = os.path.join(args.out, "window.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(window.cell_index())
    block.write(window_gds, options)
    say(f"wrote {window_gds}")

    # Check the window
    report = run_kit_drc(window_gds, WINDOW_CELL, os.path.join(args.out, "drc_window"), args.threads,
                         os.path.join(args.out, "drc_window.log"))
    # Set aside the markers near the clip's east and north edges
    # The die's own west and south edges bound the clip there, so nothing is cut.
    counted, artifact = [], []
    for rule, box in read_markers(report):
        near_cut = box.left >= clip_box.right - LATCHUP_UM or box.bottom >= clip_box.top - LATCHUP_UM
        (artifact if near_cut else counted).append((rule, box))
    print_counts(f"keep-out and {args.reach - LATCHUP_UM:.0f} um beyond its edges", count_rules(counted))
    for rule, box in counted[:20]:
        say(f"  {rule} at ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")
    print_counts("clip artifacts, not counted", count_rules(artifact))
    if artifact:
        depth = max(min(clip_box.right - box.left, clip_box.top - box.bottom) for _, box in artifact)
        say(f"clip artifacts reach {depth:.3f} um in from the clip edge")

    # Summarize the run
    failed = bool(standin_counts or counted)
    say(f"{'FAIL' if failed else 'PASS'} {args.gds}: {len(counted)} markers counted, "
        f"{sum(standin_counts.values())} on the stand-in alone, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
