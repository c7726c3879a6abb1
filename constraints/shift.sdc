# Portolan-PRC scan shift mode

# core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/prc_test.sdc
source constraints/prc_common.sdc
source constraints/prc_crossings.sdc

# scan inputs and the other receive pads
# The tester drives every input 4.5 ns after the rising clk edge at its pad, later than the core
# tree's insertion delay, so the first flop of each chain needs no hold delay on the receive pads.
set_input_delay -clock clk -max 4.5 [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock clk -min 4.5 [get_ports {rx_valid rx_data[*]}]

# scan enable
# The cycles in which scan_en rises or falls run at the shift rate, so its change is timed here, to
# every scan flop and clock gate, with the tester's 4.5 ns.
set_input_delay -clock clk -max 4.5 [get_ports scan_en]
set_input_delay -clock clk -min 4.5 [get_ports scan_en]

# scan outputs and the other transmit pads
set_output_delay -clock clk -max 16.0 [get_ports {tx_valid tx_mark tx_fault tx_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {tx_valid tx_mark tx_fault tx_data[*]}]
# tx_clk leaves a flop on the falling edge of clk, so the tester strobes it against that edge.
set_output_delay -clock clk -clock_fall -max 16.0 [get_ports tx_clk]
set_output_delay -clock clk -clock_fall -min 0.0 [get_ports tx_clk]
