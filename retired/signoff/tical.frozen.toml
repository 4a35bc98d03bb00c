# Release 1.3 keeps the base layers of release 1.2

# The change rewires the spare AND2 of group g31 in the metal and via layers
# alone. Every cell, filler included, stays where release 1.2 placed it, and
# the change's wires keep to Metal1 to Metal4 with their vias, so the layers
# above Via3 are listed as unchanged.
[frozen]
start = "build/flow/results/ihp-sg13g2/tical/base_spare/6_final.def"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 clears the ring node's copy of the main reset with main_rst_n through a spare AND2 of release 1.2, in the metal and via layers alone"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
