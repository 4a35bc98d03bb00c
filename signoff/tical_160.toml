# Lauter-TICAL sign-off configuration, 160 MHz grade, wide outline

include = ["signoff/tical_160.limits.toml", "signoff/tical.common.toml", "signoff/grade_160.toml"]

# The grade is built from the release 1.3 RTL with its own synthesis, and its
# layout carries the spare cells of release 1.2's plan.
[files]
synth = "build/grade_160/synth/tical.v"
def = "build/grade_160/flow/results/ihp-sg13g2/tical/base_fill/6_final.def"
gds = "build/grade_160/flow/results/ihp-sg13g2/tical/base_fill/6_final_fill.gds"
