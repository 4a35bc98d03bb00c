# Picture of a corner of the layout, such as the fill or the clearance
# beside the keep-out corner

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--layers", nargs="+", required=True, help="layer/datatype pairs to show")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--output", required=True)
parser.add_argument("--outline", nargs=4, type=float, action="append", default=[], metavar=("X0", "Y0", "X1", "Y1"),
                    help="draw a box outline, such as the keep-out or its clearance, in um")
args = parser.parse_args()

# Load the layout with the kit's colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.lyp)
view.max_hier()

# Show only the chosen layers
wanted = set(args.layers)
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    visible = f"{node.source_layer}/{node.source_datatype}" in wanted
    node.visible = visible
    shown += int(visible)
    iterator.next()
if shown == 0:
    print("fill_picture: FAIL none of the layers is in the layer properties")
    sys.exit(1)

# Outline the named boxes
for x0, y0, x1, y1 in args.outline:
    note = lay.Annotation()
    note.p1 = db.DPoint(x0, y0)
    note.p2 = db.DPoint(x1, y1)
    note.outline = lay.Annotation.OutlineBox
    note.style = lay.Annotation.StyleLine
    note.fmt = ""
    note.fmt_x = ""
    note.fmt_y = ""
    view.insert_annotation(note)

# Draw the box
x0, y0, x1, y1 = args.box
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = int(args.width * (y1 - y0) / (x1 - x0))
view.save_image(args.output, args.width, height)
print(f"fill_picture: wrote {args.output}, {shown} layers, box {x0} {y0} {x1} {y1} um")
