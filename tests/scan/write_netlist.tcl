# Netlist for the scan shift simulation

read_db $::env(SCAN_ODB)

# Leave out the cells that hold no logic: pad fillers, bond pads and corners.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(sg13g2_Filler|sg13g2_Corner|bondpad_)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "write_netlist: $::env(SCAN_NETLIST) without $physical"
