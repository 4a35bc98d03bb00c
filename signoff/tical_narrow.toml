# Lauter-TICAL sign-off configuration, narrow outline, release 1.3

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml", "signoff/grade_140.toml", "signoff/tical_narrow.frozen.toml"]

# Release 1.3 rewires a spare cell of the narrow layout of release 1.2
# The narrow layout of release 1.0 was itself an ECO of the wide layout, and
# its proof that the logic was kept against the wide start stands in the
# release 1.0 runs (signoff-release, release-1.0). The reference of the
# equivalence check is the netlist that synthesis makes of the release 1.3
# RTL.
[files]
synth = "build/metal/synth/tical.v"
def = "build/flow/results/ihp-sg13g2/tical/narrow_metal/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tical/narrow_metal/6_final.gds"

# Narrow die, 1,700.64 x 1,137.78 um
[[goal]]
figure = "die_area_um2"
max = 1935000
