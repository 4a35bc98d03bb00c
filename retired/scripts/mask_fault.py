# Planted faults for the mask check

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="tical")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--shift", metavar="CELL", help="move the placement of CELL nearest the die centre")
action.add_argument("--remove", metavar="CELL", help="delete the placement of CELL nearest the die centre")
parser.add_argument("--by", type=float, default=0.48, help="shift to the right in um, one site of the kit")
arguments = parser.parse_args()

# Read the layout
layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"mask_fault: no cell {arguments.top} in {arguments.gds}")
master = layout.cell(arguments.shift or arguments.remove)
if master is None:
    sys.exit(f"mask_fault: no cell {arguments.shift or arguments.remove} in {arguments.gds}")

# Pick the placement nearest the die centre
centre = top.bbox().center()
placements = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
if not placements:
    sys.exit(f"mask_fault: {master.name} is not placed in {top.name}")
chosen = min(placements, key=lambda instance: instance.bbox().center().distance(centre))
origin = db.DVector(chosen.trans.disp) * layout.dbu
print(f"mask_fault: {master.name} at ({origin.x:.2f} {origin.y:.2f}) um, {chosen.trans}", flush=True)

# Plant the fault
if arguments.shift:
    chosen.transform(db.Trans(db.Vector(round(arguments.by / layout.dbu), 0)))
    print(f"mask_fault: shifted by {arguments.by} um, now {chosen.trans}", flush=True)
else:
    chosen.delete()
    print("mask_fault: placement deleted", flush=True)

layout.write(arguments.out)
print(f"mask_fault: wrote {arguments.out}", flush=True)
