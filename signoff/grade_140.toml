# Lauter-TICAL sign-off settings of the 140 MHz speed grade

design = "design.json"

# Scan ports in functional use
# The tester changes scan_in at half the clk period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.571]
output_ns = [0.0, 0.0]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tical_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tical_shift.sdc"]
