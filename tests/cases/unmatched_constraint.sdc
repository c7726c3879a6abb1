# Functional constraints with an exception that matches nothing

source constraints/func.sdc

# The register named here does not exist, so the constraint check must stop.
set_false_path -hold -to [get_pins u_core/u_rx_link/no_such_register/D]
