# Lauter-TICAL sign-off settings of both outlines and both speed grades

patience = 4

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Every port against the 25 MHz shift clocks
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after the first global placement"

# Power over the workload's running section
# Reset and the window loading before the engine starts are not operation.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ring_acknowledge", "u_ring_node.request"]
reason = "the ring request and its acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.read", "u_ring_node.write_data"]
reason = "the ring node loads its command, address and data only when a request starts and holds them until the acknowledge, and the register file reads them only behind its synchronized copy of the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_read_data"]
to = ["u_ring_node.posted_data"]
reason = "the register file loads the read data as it executes the access and holds them, and the ring node takes them only behind its synchronized copy of the acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.released", "u_main_reset.stage"]
reason = "rst_n is asserted asynchronously and released through the main domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.released", "u_ring_reset.stage"]
reason = "ring_rst_n is asserted asynchronously and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_main_reset.released"]
reason = "the synchronized main reset enters the ring domain through a two-flop synchronizer, so the ring node sees when the main domain is in reset; it also clears that synchronizer at once, and its release still passes both flip-flops"

# Ring crossing with the main clock just below two thirds of the ring_clk period
# Three clk periods come 10 ps and 30 ps short of two ring_clk periods, so the
# clock phases drift through every alignment during a run. At exactly two
# thirds, frames eight cycles apart come back BUSY where the edges coincide.
[[extra_bench]]
top = "tical_tb"
files = ["tb/tical_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=ring +period_ns=13.33",
  "+test=resets +period_ns=13.33",
  "+test=ring +period_ns=19.99 +ring_period_ns=30",
  "+test=resets +period_ns=19.99 +ring_period_ns=30",
]

# Resets in scan mode, which bypasses both reset synchronizers
[[extra_bench]]
top = "tical_tb"
files = ["tb/tical_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=resets +scan_mode=1"]

# Accumulator clipping, which no port input reaches
[[coverage.exclude]]
module = "tical_readout"
text = ["saturate = value[24] == value[23]"]
reason = "12-bit samples keep |Z_c| within 2^15, so 2^6 blocks keep every accumulator word below 2^22 and no port input reaches the clipping arm of saturate. The unit testbench readout_saturation_tb drives each channel and component of the accumulator to both rails and checks every word."
