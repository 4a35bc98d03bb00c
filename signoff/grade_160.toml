# Lauter-TICAL sign-off settings of the 160 MHz speed grade

design = "design_160.json"

# Scan ports in functional use
# The tester changes scan_in at half the clk period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 0.0]

# Modes
# The constraints take the clk period from CLK_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/tical_func.sdc"]
vars = { CLK_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/tical_shift.sdc"]
vars = { CLK_PERIOD_NS = "6.25" }
