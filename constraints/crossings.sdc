# RESETS
# In func and bist both resets are asynchronous pins that enter through a two-flop synchronizer.
# They are bounded to one functional core period (func_period, clocks.sdc) instead of a port
# budget. The test modes bypass the synchronizers, and the tester holds the pins released there
# (clocks.sdc).
if {$sdc_mode in {func bist}} {
    set_max_delay $func_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
    # The synchronizer, not the clock, decides when a reset pin is seen, so there is no hold check.
    set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
}

# REGISTER PORT CROSSING
# core_clk and reg_clk are asynchronous outside shift. The request and acknowledge levels cross
# through two-flop synchronizers, and the request fields and read data stay stable while those
# levels are high. In shift both clocks come from the tester in phase and are timed normally.
if {$sdc_mode ne "shift"} {
    # Request level and fields into core_clk, bounded to one core period of skew.
    set_max_delay $func_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Acknowledge level and read data into reg_clk, bounded alike.
    set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
    # The synchronizers, not the clocks, decide when a level is seen, so neither way has a hold check.
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Same for the way back.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}
