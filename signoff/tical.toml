# Lauter-TICAL sign-off configuration, wide outline, release 1.2

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml", "signoff/tical.frozen.toml"]

# Release 1.2 adds spare cells to the layout of release 1.1
# The netlist stays that of release 1.1, the functional ECO of release 1.0.
# The frozen table and the goal on the cells added come from the spare-cell
# step.
[files]
synth = "build/eco/synth/tical.v"
def = "build/flow/results/ihp-sg13g2/tical/base_spare/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tical/base_spare/6_final.gds"
