# Lauter-TICAL sign-off configuration, 140 MHz grade, narrow outline

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml", "signoff/grade_140.toml"]

[files]
synth = "build/grade_140/synth/tical.v"
def = "build/grade_140/flow/results/ihp-sg13g2/tical/narrow_fill/6_final.def"
gds = "build/grade_140/flow/results/ihp-sg13g2/tical/narrow_fill/6_final_fill.gds"

# Narrow die, 1,700.64 x 1,137.78 um
[[goal]]
figure = "die_area_um2"
max = 1935000

# The narrow layout is an ECO of the wide layout
# Its start is the wide database after scan stitching and before repair, so
# the layout may add buffers, clock-tree cells, antenna diodes, tie cells,
# fill and the spare groups, and resize cells. The frozen check counts the
# spares' flip-flops as added registers, so they are excepted.
[frozen]
start = "build/grade_140/flow/results/ihp-sg13g2/tical/base/3_3_place_gp.odb.def"
keep = ["ports", "logic", "pin_order"]
except = ["spare_g*_sdfrbpq_1"]
reason = "the narrow outline moves the east edge in by 120 um, with the wide layout's scan-inserted netlist frozen apart from repair and clock buffers; the spare groups' flip-flops, whose inputs are tied and whose outputs drive nothing, are added after the ECO stage"
