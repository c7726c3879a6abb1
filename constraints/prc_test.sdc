# Portolan-PRC test set-up, for the shift and capture modes

# Hold test_mode at 1 where it leaves the TAP, so every register tree takes clk through the test muxes.
set_case_analysis 1 [get_pins u_core/u_tap/u_test_mode_buf/X]
# Hold rx_clk low, because the tester stops it in test mode and the test mux ignores it.
set_case_analysis 0 [get_ports rx_clk]
# Hold rst_n high, because the domain resets stay released in test mode and the tester never pulses it.
set_case_analysis 1 [get_ports rst_n]
