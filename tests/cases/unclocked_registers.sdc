# Functional constraints that leave the TAP's registers without a clock

source constraints/func.sdc

# The TCK clock is created on the tck port, so holding the port low stops it at the pad. The constraint
# check must report the TAP's registers as unclocked and their endpoints as unconstrained.
set_case_analysis 0 [get_ports tck]
