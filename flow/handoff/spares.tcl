# Spare cell list

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List every spare cell with its island, sorted by name
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> island]} { continue }
  if {![$inst isPlaced]} { utl::error FLW 630 "spare cell [$inst getName] is not placed" }
  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $island]
}
if {[llength $rows] == 0} { utl::error FLW 631 "the database holds no spare cell" }

set out [open $::env(HANDOFF_OUT) w]
puts $out "instance,cell,x_um,y_um,orientation,island"
foreach row [lsort $rows] { puts $out $row }
close $out
puts "spares: [llength $rows] spare cells written to $::env(HANDOFF_OUT)"
