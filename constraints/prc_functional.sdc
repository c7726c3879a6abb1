# Portolan-PRC functional clocks and links, for the func and mbist modes

# receive clock
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.3 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# transmit clock at the divider's output gate
# Created on the test clock mux after divide_q, because a clock on the divider register itself stops
# the tree builder.
create_generated_clock -name tx_div -source [get_ports clk] -divide_by 2 [get_pins u_core/u_clocks/u_tx_clock_mux/u_mux/X]
set_clock_uncertainty -setup 0.5 [get_clocks tx_div]
set_clock_uncertainty -hold 0.05 [get_clocks tx_div]

# forwarded transmit clock
# tx_clk_q loads the inverse of divide_q on the falling edge of clk, so tx_clk rises on the fourth
# clk edge and falls on the sixth, one core half-cycle before the transmit data change.
create_generated_clock -name tx_clk -source [get_ports clk] -edges {4 6 8} [get_ports tx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# receive link
# Every port sits on a pad, so its budget counts from the clock's edge at its own pad (pin timing) and
# takes no reference pin at the registers.
set_input_delay -clock rx_clk -max 4.5 [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock rx_clk -min 1.0 [get_ports {rx_valid rx_data[*]}]

# transmit link
set_output_delay -clock tx_clk -max 7.5 [get_ports {tx_valid tx_mark tx_fault tx_data[*]}]
set_output_delay -clock tx_clk -min -1.0 [get_ports {tx_valid tx_mark tx_fault tx_data[*]}]

# receive FIFO crossings
# rx_clk is asynchronous to clk. The Gray pointers and the reset release cross through synchronizers,
# so each path is bounded below one clk period and its hold check is cut.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
# The read pointer and the core reset cross back into rx_clk through synchronizers likewise.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# core reset
# rst_n asserts asynchronously and each domain releases it through its own reset synchronizer, so the
# pad to synchronizer path is bounded and its hold check is cut.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
