# Portolan-PRC functional mode

# core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold test_mode at 0 where it leaves the TAP, so the clock muxes select the functional clocks.
set_case_analysis 0 [get_pins u_core/u_tap/u_test_mode_buf/X]

# scan enable
# scan_en reaches no register while test_mode is 0, so it takes the tester's delay of the shift mode
# only to be constrained.
set_input_delay -clock clk -max 4.5 [get_ports scan_en]
set_input_delay -clock clk -min 4.5 [get_ports scan_en]

source constraints/prc_functional.sdc
source constraints/prc_common.sdc
source constraints/prc_crossings.sdc
