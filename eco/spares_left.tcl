# Spare cells left after release 1.2

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List every spare gate and flop whose outputs drive nothing, and every tie cell, sorted by name
set rows {}
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> island]} { continue }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[[$iterm getNet] getITermCount] - 1}]
    }
  }
  if {$loads > 0 && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr used
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $island]
}
if {$used == 0} { utl::error FLW 632 "no spare cell of the database is in use" }

set out [open $::env(HANDOFF_OUT) w]
puts $out "instance,cell,x_um,y_um,orientation,island"
foreach row [lsort $rows] { puts $out $row }
close $out
puts "spares: [llength $rows] spare cells left and $used in use, written to $::env(HANDOFF_OUT)"
