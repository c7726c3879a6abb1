# Spare island removed

# Delete every cell of the vote channel's third island, and the tie nets they leave.
set block [ord::get_db_block]
set nets [lmap net [$block getNets] { if {[string match spare_vote3_* [$net getName]]} { set net } else { continue } }]
foreach net $nets { $net setDoNotTouch 0 }
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_vote3_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets { odb::dbNet_destroy $net }
puts "missing_island: $removed cells of island vote3 removed"
