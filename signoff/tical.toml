# Lauter-TICAL sign-off configuration, wide outline

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml"]

[files]
synth = "build/synth/tical.v"
def = "build/flow/results/ihp-sg13g2/tical/base_eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tical/base_eco/6_final.gds"
