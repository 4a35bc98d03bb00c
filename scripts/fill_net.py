"""Fill beside one net"""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_compare import Failure, plain, spef_totals  # noqa: E402

MARGIN_UM = 1.0
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
SRAM_LEF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
SRAM_MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
               "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def fail(message):
    print(f"fill_net: FAIL {message}")
    sys.exit(1)


def wire_boxes(net):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            if step.shape.isVia():
                continue
            box = step.shape.getBox()
            boxes.append((step.shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def main():
    if len(sys.argv) < 3:
        fail("usage: fill_net.py DEF NET [LABEL=SPEF ...]")
    layout, name = sys.argv[1], sys.argv[2]

    # Read the layout
    tech = Tech()
    tech.readLef(os.path.join(PLATFORM, "sg13g2_tech.lef"))
    tech.readLef(os.path.join(PLATFORM, "sg13g2_stdcell.lef"))
    for macro in SRAM_MACROS:
        tech.readLef(os.path.join(SRAM_LEF, macro + ".lef"))
    design = Design(tech)
    design.readDef(layout)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    net = next((one for one in block.getNets() if plain(one.getName()) == plain(name)), None)
    if net is None or net.getWire() is None:
        fail(f"no routed net {name} in {layout}")

    # Measure the net's wires by layer
    boxes = wire_boxes(net)
    length = {}
    for layer, x0, y0, x1, y1 in boxes:
        length[layer.getName()] = length.get(layer.getName(), 0.0) + max(x1 - x0, y1 - y0) / units
    print(f"fill_net: {name} in {layout}")
    for layer in sorted(length):
        print(f"fill_net: {layer:10s} {length[layer]:8.1f} um of wire")

    # Count the fill beside and over the wires
    # Beside means on the wire's own layer within the margin. Over means on
    # the next layer up or down, overlapping the wire.
    margin = round(MARGIN_UM * units)
    beside = set()
    over = set()
    fills = list(block.getFills())
    left = min(box[1] for box in boxes) - margin
    bottom = min(box[2] for box in boxes) - margin
    right = max(box[3] for box in boxes) + margin
    top = max(box[4] for box in boxes) + margin
    for fill in fills:
        rect = fill.getRect()
        if rect.xMin() >= right or rect.xMax() <= left or rect.yMin() >= top or rect.yMax() <= bottom:
            continue
        level = fill.getTechLayer().getRoutingLevel()
        for layer, x0, y0, x1, y1 in boxes:
            apart = abs(layer.getRoutingLevel() - level)
            if apart > 1:
                continue
            grown = 0 if apart else margin
            if (rect.xMin() < x1 + grown and rect.xMax() > x0 - grown
                    and rect.yMin() < y1 + grown and rect.yMax() > y0 - grown):
                (over if apart else beside).add(fill.getId())
    print(f"fill_net: {len(fills)} fill shapes in the layout")
    print(f"fill_net: {len(beside)} fill shapes within {MARGIN_UM} um on the wires' own layers")
    print(f"fill_net: {len(over)} fill shapes overlapping the wires on the next layer up or down")

    # Give the net's total capacitance in each SPEF
    for argument in sys.argv[3:]:
        label, _, path = argument.partition("=")
        totals = spef_totals(path)
        if plain(name) not in totals:
            fail(f"no net {name} in {path}")
        print(f"fill_net: {label:24s} {totals[plain(name)]:9.3f} fF")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        fail(failure)
