# Portolan-PRC scan capture mode

# core clock at speed
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en at 0, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/prc_test.sdc
source constraints/prc_common.sdc
source constraints/prc_crossings.sdc

# receive pads, applied by the tester as in the receive link budget
set_input_delay -clock clk -max 4.5 [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock clk -min 1.0 [get_ports {rx_valid rx_data[*]}]

# transmit pads, strobed by the tester at the next clk edge
set_output_delay -clock clk -max 0.0 [get_ports {tx_clk tx_valid tx_mark tx_fault tx_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {tx_clk tx_valid tx_mark tx_fault tx_data[*]}]
