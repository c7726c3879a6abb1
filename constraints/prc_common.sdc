# Portolan-PRC constraints shared by every mode

set_units -time ns -capacitance pF

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board load and drivers
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# test clock
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# JTAG inputs
# TDI and TMS count their 40 ns from the falling edge of TCK on which the probe drives them.
set_input_delay -clock tck -clock_fall -max 40.0 [get_ports {tdi tms}]
set_input_delay -clock tck -clock_fall -min 0.0 [get_ports {tdi tms}]

# JTAG output
# TDO launches on the falling edge of TCK and the probe strobes it one TCK period later, so its 45 ns
# budget counts against the falling edge. Against the next rising edge the output pad alone would miss.
set_output_delay -clock tck -clock_fall -max 45.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]

# JTAG reset
# trst_n is asynchronous to TCK. Bound its path to the TAP's reset pins and cut the hold check, because
# the probe holds TMS high while it releases trst_n, as IEEE 1149.1 requires, so the TAP stays in
# Test-Logic-Reset whichever TCK edge first sees the release.
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
