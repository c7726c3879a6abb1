# Supply connections and grid

# Every supply pin of every cell, macro and pad must sit on a supply net after global_connect.
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 30 "[llength $floating] supply pins are on no supply net, first [lrange $floating 0 4]"
}
puts "check_grid: every supply pin is connected"

# Each core supply must form one grid that reaches every cell and macro.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
