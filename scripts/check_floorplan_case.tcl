# Macro and grid checks of the flow on a damaged floorplan

puts "check_floorplan_case: $::env(CASE) on $::env(FLOORPLAN_ODB)"
read_db $::env(FLOORPLAN_ODB)
source $::env(CASE)
source flow/check_macros.tcl
source flow/check_grid.tcl
