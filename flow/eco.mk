# Portolan-PRC ECO settings

# extraction
# Sign-off extracts with the same rules, so the slack read here matches its own.
export ECO_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# Neither extraction sees the metal fill. Extracted as grounded metal, the fill of the finished GDS adds
# 6.9% to the total capacitance and took 0.079 ns of setup and 0.019 ns of hold from the closure
# layout, so the ECO stage repairs with every capacitance scaled by this factor.
export ECO_FILL_FACTOR = 1.07

# repair, one mode at a time at the slow corner
# Shift is repaired too, because only shift gives the scan enable's buffer tree a transition, and the
# other modes hold it constant, so their repair never sees its capacitance.
export ECO_MODES = func shift capture mbist
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# On nets over 100 fF the slow corner's extraction gives 1.26 times the capacitance of the global-route
# estimate, and 1.5 to 1.9 times on the nets that cross the bank strips.
export ECO_WIRE_CAP_SCALE = 1.4

# reports, and the second round where a mode misses hold or a core pin its capacitance limit
export ECO_REPORT_MODES = func shift capture mbist
# Hold is repaired against the extraction, so a small margin serves. With the flow's 0.05 ns, the
# sessions at the fast corner put delay cells on paths that already met hold there, and the slow
# corner, which those sessions do not load, lost 0.39 ns of setup.
export ECO_HOLD_MARGIN = 0.01

# power recovery on the closed database, in the functional mode at the slow corner
export ECO_POWER_PERCENT = 100
# Besides the clock tree, the delay cells and the drivers of SRAM and pad nets, recovery leaves a cell
# alone when its worst setup slack over the modes is under 1.0 ns, its worst hold slack at the fast
# corner under 0.1 ns, or its functional setup slack more than 0.1 ns above its worst over the modes.
export ECO_POWER_SETUP_MARGIN = 1.0
export ECO_POWER_HOLD_MARGIN = 0.1
export ECO_POWER_MODE_GAP = 0.1
# The long-wire and capacitance repeaters of repair_design (wire*, max_cap*) are left alone too. They
# are sg13g2_buf_8 on nets of 450 to 975 um, and as sg13g2_buf_1 their output diffusion and input gate
# are a quarter of the size, so the rerouted nets need diodes. On release 1.1 the router put 41 of its
# 43 new diodes on the nets of such repeaters.
export ECO_POWER_REPEATERS = wire max_cap
# A resized cell is given back when one of its nets, which the router will redo, is within 2 pins of
# its fanout limit or above 80% of its capacitance limit.
export ECO_POWER_FANOUT_ROOM = 2
export ECO_POWER_CAP_ROOM = 20
# After recovery no mode may lose more than this below the smaller of its slack before and the margin.
export ECO_POWER_SLACK_LOSS = 0.02
