# Spare cells left after release 1.2

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spare gates and flops whose outputs drive a load
set busy [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      dict set busy [$inst getName] 1
    }
  }
}

# List every other spare, sorted by name
# A tie cell is in use once it feeds a cell outside the spares or a spare in use.
set rows {}
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> island]} { continue }
  set in_use [dict exists $busy [$inst getName]]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach load [[$iterm getNet] getITerms] {
        set name [[$load getInst] getName]
        if {$load ne $iterm && (![string match spare_* $name] || [dict exists $busy $name])} { set in_use 1 }
      }
    }
  }
  if {$in_use} {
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
