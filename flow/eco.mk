# Portolan-PRC ECO settings

# extraction
# Sign-off extracts with the same rules, so the slack read here matches its own.
export ECO_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# repair, one mode at a time at the slow corner
export ECO_MODES = func capture mbist
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# On nets over 100 fF the slow corner's extraction gives 1.26 times the capacitance of the global-route
# estimate, and 1.5 to 1.9 times on the nets that cross the bank strips.
export ECO_WIRE_CAP_SCALE = 1.4

# reports, and hold repair where a mode misses it
export ECO_REPORT_MODES = func shift capture mbist
