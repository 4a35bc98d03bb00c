# Lauter-TICAL sign-off configuration, 160 MHz grade, narrow outline

include = ["signoff/tical_narrow_160.limits.toml", "signoff/tical.common.toml", "signoff/grade_160.toml"]

[files]
synth = "build/grade_160/synth/tical.v"
def = "build/grade_160/flow/results/ihp-sg13g2/tical/narrow_fill/6_final.def"
gds = "build/grade_160/flow/results/ihp-sg13g2/tical/narrow_fill/6_final_fill.gds"

# The narrow grade is an ECO of the wide grade's layout
# Its start is the wide grade's database after scan stitching and before
# repair, so the layout may add buffers, clock-tree cells, antenna diodes,
# tie cells, fill and the spare groups, and resize cells. The frozen check
# counts the spares' flip-flops as added registers, so they are excepted.
[frozen]
start = "build/grade_160/flow/results/ihp-sg13g2/tical/base/3_3_place_gp.odb.def"
keep = ["ports", "logic", "pin_order"]
except = ["spare_g*_sdfrbpq_1"]
reason = "the narrow outline of the 160 MHz grade moves the east edge in by 120 um, with the wide grade's scan-inserted netlist frozen apart from repair and clock buffers; the spare groups' flip-flops, whose inputs are tied and whose outputs drive nothing, are added after the ECO stage"
