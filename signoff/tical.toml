# Lauter-TICAL sign-off configuration, 140 MHz grade, wide outline

include = ["signoff/tical.limits.toml", "signoff/tical.common.toml", "signoff/grade_140.toml"]

# The layout is built from the RTL with its own synthesis, and it carries
# the spare groups of release 1.2's plan.
[files]
synth = "build/grade_140/synth/tical.v"
def = "build/grade_140/flow/results/ihp-sg13g2/tical/base_fill/6_final.def"
gds = "build/grade_140/flow/results/ihp-sg13g2/tical/base_fill/6_final_fill.gds"
