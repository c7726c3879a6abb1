# Regions released for legalization

# Drop the Kalman filter's region once global placement has put the filter in its corner. The
# legalizer would otherwise push out the buffers that repair added inside the filter, which join no
# group, and check_placement fails on designs that keep a region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set name [$group getName]
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
  puts "release_regions: region $name released"
}
