# Lauter-TICAL sign-off configuration, wide outline, release 1.1

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml", "signoff/tical.frozen.toml"]

# Release 1.1 is a functional ECO of the released layout
# The netlist is that of the patched RTL, and the layout the release 1.0
# layout with the patch.
[files]
synth = "build/eco/synth/tical.v"
def = "build/flow/results/ihp-sg13g2/tical/base_patch/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tical/base_patch/6_final.gds"

# Size of the ECO
# A patch of more than 1% of the block's cells calls for a new layout.
[[goal]]
figure = "cells_added"
max = 500
