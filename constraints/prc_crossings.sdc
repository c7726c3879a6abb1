# Portolan-PRC crossings between the core clock and TCK, in every mode

# BIST start and stop
# TCK is asynchronous to clk. The BIST run request crosses through a synchronizer, so its path is
# bounded below one clk period and its hold check is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# status read back
# Every BIST result and status bit that the TAP reads crosses through a synchronizer of its own, so each
# path is bounded below one clk period and its hold check is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
