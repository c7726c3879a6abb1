# Spare cell islands

source [file join [file dirname [info script]] spare_sites.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island_width [ord::microns_to_dbu 40.0]
set added 0
set spares {}
set tie_cells {}

foreach island [spare_islands $block] {
  lassign $island name x0 y0

  # Place the island's cells in rows from its corner, for the legalizer to settle.
  set x $x0
  set y $y0
  set cells {}
  foreach {master_name count} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${name}_[string range $master_name 7 end]_$i]
      if {$x + [$master getWidth] > $x0 + $island_width} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend cells $inst
      incr added
    }
  }

  # Tie every input low, eight pins to a tie cell.
  set ties [lmap inst $cells { if {[[$inst getMaster] getName] eq "sg13g2_tielo"} { set inst } else { continue } }]
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
  }
  if {[llength $pins] > 8 * [llength $ties]} { error "island $name has [llength $pins] inputs for [llength $ties] tie cells" }
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set tie [lindex $ties [expr {$i / 8}]]
    set net [$block findNet [$tie getName]_lo]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$tie getName]_lo]
      [$tie findITerm L_LO] connect $net
    }
    [lindex $pins $i] connect $net
  }

  lappend spares {*}$cells
  lappend tie_cells {*}$ties
  puts [format "spares: island %s at (%.0f, %.0f) um, %d cells" $name [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [llength $cells]]
}

# Join the supply pins before the dont_touch flags, which refuse any new connection
global_connect

# Keep repair off the gates and tie nets. Flops stay free, since the tree builder stops on a
# dont_touch flop.
foreach inst $spares {
  if {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach tie $tie_cells {
  set net [$block findNet [$tie getName]_lo]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
puts "spares: $added cells in [llength [spare_islands $block]] islands"
