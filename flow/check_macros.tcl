# Macro legality

set core [[ord::get_db_block] getCoreArea]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend placed $inst }
}
foreach inst $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 24 "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu} {
    utl::error FLW 25 "$name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MX}} { utl::error FLW 26 "$name is rotated to [$inst getOrient]" }
  foreach other $placed {
    if {$other eq $inst} { continue }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      utl::error FLW 27 "$name overlaps [$other getName]"
    }
  }
}
puts "check_macros: [llength $placed] macros inside the core, on the grid, R0 or MX, without overlap"
