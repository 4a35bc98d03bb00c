# Main clock period

# Take the period of the speed grade
# The 140 MHz grade is the default. The 160 MHz grade's flow and sign-off set
# CLK_PERIOD_NS, and the clock, the crossing and reset bounds and the scan
# input delays all follow it.
set clk_period 7.142
if {[info exists ::env(CLK_PERIOD_NS)] && $::env(CLK_PERIOD_NS) ne ""} {
    set clk_period $::env(CLK_PERIOD_NS)
}
set clk_half_period [expr {$clk_period / 2.0}]
