# Lauter-TICAL sign-off configuration, wide outline, release 1.3

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml", "signoff/grade_140.toml", "signoff/tical.frozen.toml"]

# Release 1.3 rewires a spare cell of release 1.2 in the metal layers
# The reference of the equivalence check is the netlist that synthesis makes
# of the release 1.3 RTL, so the check proves the rewired layout against the
# changed RTL.
[files]
synth = "build/metal/synth/tical.v"
def = "build/flow/results/ihp-sg13g2/tical/base_metal/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tical/base_metal/6_final.gds"
