# Portolan-PRC scan capture mode

# core clock at speed
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en at 0, so every scan flop takes its functional input. Its changes come in cycles at the
# shift rate and are timed in shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/prc_test.sdc
source constraints/prc_common.sdc
source constraints/prc_crossings.sdc

# receive pads
# The tester drives every input 4.5 ns after the rising clk edge at its pad and holds it through the
# capture cycle, as in shift.
set_input_delay -clock clk -max 4.5 [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock clk -min 4.5 [get_ports {rx_valid rx_data[*]}]

# transmit pads
set_output_delay -clock clk -max 0.0 [get_ports {tx_clk tx_valid tx_mark tx_fault tx_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {tx_clk tx_valid tx_mark tx_fault tx_data[*]}]
# The tester does not strobe the transmit pads in capture. It reads the captured state through the
# scan outputs in the next shift, where these pads are timed, so the capture cycle leaves them out.
set_false_path -to [get_ports {tx_clk tx_valid tx_mark tx_fault tx_data[*]}]
