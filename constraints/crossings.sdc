# Requests cross into the core through two-flop synchronizers and qualified holding
# registers, so each path is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Acknowledges and read data cross back the same way, bounded by one register-port period.
set_max_delay -ignore_clock_latency $register_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
