# Placement regions

# Fence the Kalman filter into the north-east corner, east of the line buffers, so that it stays out
# of the vote channel. The fence starts 40 um clear of the macros around it and stops 60 um short of
# the east edge, where the transmit output registers sit beside their pads. Global placement keeps
# the fence, and flow/release_regions.tcl drops it before legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 40.0]
set west [$core xMin]
set south [$core yMin]
set north_row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set north_row [expr {max($north_row, [[$inst getBBox] yMax])}]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [$box yMax] == $north_row} {
    set west [expr {max($west, [$box xMax] + $halo)}]
  }
  if {$master eq "RM_IHPSG13_2P_512x16_c2_bm_bist" && [$inst getOrient] eq "R0"} {
    set south [expr {max($south, [$box yMax] + $halo)}]
  }
}
set region [odb::dbRegion_create $block kalman]
set east [expr {[$core xMax] - [ord::microns_to_dbu 60.0]}]
odb::dbBox_create $region $west $south $east [$core yMax]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region kalman]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_kalman/} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "regions: %d cells of u_kalman kept in %.0f x %.0f um at the north-east" $members \
  [ord::dbu_to_microns [expr {$east - $west}]] [ord::dbu_to_microns [expr {[$core yMax] - $south}]]]
