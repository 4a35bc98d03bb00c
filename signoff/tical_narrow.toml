# Lauter-TICAL sign-off configuration, narrow outline

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml"]

[files]
synth = "build/synth/tical.v"
def = "build/flow/results/ihp-sg13g2/tical/narrow_eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tical/narrow_eco/6_final.gds"

# The outline change is an ECO of the wide layout
# Its start is the wide database after scan stitching and before repair,
# so the layout may add buffers, clock-tree cells, antenna diodes, tie
# cells and fill, and resize cells.
[frozen]
start = "build/flow/results/ihp-sg13g2/tical/base/3_3_place_gp.odb.def"
keep = ["ports", "logic", "pin_order"]
reason = "the east edge moves in by 120 um for the east neighbour, with the scan-inserted netlist frozen apart from repair and clock buffers"

# Narrow die, 1,700.64 x 1,137.78 um
[[goal]]
figure = "die_area_um2"
max = 1935000
