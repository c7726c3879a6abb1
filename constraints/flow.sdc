# Portolan-PRC flow constraints

# core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the clock mux selects at 0, so the trees are built for the functional clocks.
set_case_analysis 0 [get_pins u_core/u_clocks/u_rx_clock_mux/u_mux/S]
set_case_analysis 0 [get_pins u_core/u_clocks/u_tx_clock_mux/u_mux/S]

# Leave the test_mode net itself free, so that placement buffers it to the scan output muxes and the
# reset bypasses. Its paths are cut because test_mode is static in every mode, and every sign-off
# mode holds it by case analysis where it leaves the TAP.
set_false_path -through [get_pins u_core/u_tap/u_test_mode_buf/X]

# Leave scan_en free, unlike the functional mode's own file, so that placement buffers its net to every
# scan flop and hold repair sees the shift paths beside the functional ones.

source constraints/prc_functional.sdc
source constraints/prc_common.sdc
source constraints/prc_crossings.sdc
