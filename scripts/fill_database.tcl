# Routed database with and without metal fill

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

read_db $::env(FILL_INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Count the fill that the database holds
set own_fill [dict create]
foreach fill [$block getFills] {
  dict incr own_fill [[$fill getTechLayer] getName]
}
set own_count [llength [$block getFills]]
puts "fill_database: $::env(FILL_INPUT_ODB) holds $own_count fill shapes (dbFill): $own_fill"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  set boxes 0
  foreach swire [$net getSWires] { incr boxes [llength [$swire getWires]] }
  puts "fill_database: supply net [$net getName] has $boxes special wire shapes"
}

# Read the fill rectangles of the finished GDS
set layers [dict create]
set rectangles {}
set known [dict create]
set channel [open $::env(FILL_SHAPES)]
while {[gets $channel line] >= 0} {
  lassign $line name left bottom right top
  if {![dict exists $layers $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "fill_database: $::env(FILL_SHAPES) names $name, which the technology does not hold" }
    dict set layers $name $layer
  }
  set box [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
  lappend rectangles $name $box
  dict set known [list $name {*}$box] 1
}
close $channel
puts "fill_database: [expr {[llength $rectangles] / 2}] fill rectangles read from $::env(FILL_SHAPES) after [elapsed]"
if {[llength $rectangles] == 0} { error "fill_database: $::env(FILL_SHAPES) holds no fill" }

# Check that the database's own fill is in the GDS
# Every dbFill must come back as one of the GDS rectangles at the same place. A miss means that the GDS
# was not made from this database, or that the two are offset.
set missing {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  set key [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $known $key]} { lappend missing $key }
}
if {[llength $missing] > 0} {
  error "fill_database: [llength $missing] of $own_count dbFill shapes are not in the GDS fill, first [lindex $missing 0]"
}
puts "fill_database: all $own_count dbFill shapes are among the GDS fill rectangles"

# Write the database without any fill
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
write_db $::env(FILL_BARE_ODB)
puts "fill_database: wrote $::env(FILL_BARE_ODB) without fill after [elapsed]"

# Add the GDS fill as special wires of the ground net
# The extraction leaves out dbFill shapes and the special wires of a net without terminals, and takes
# the special wires of a supply net as grounded metal beside the signal wires. Grounded fill gives the
# signal wires more capacitance than floating fill would, which errs to the safe side for setup only.
set ground [$block findNet $::env(FILL_NET)]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
  error "fill_database: $::env(FILL_NET) is not a ground net of [$block getName]"
}
set swire [odb::dbSWire_create $ground ROUTED]
foreach {name box} $rectangles {
  odb::dbSBox_create $swire [dict get $layers $name] {*}$box FILLWIRE
}
puts "fill_database: [expr {[llength $rectangles] / 2}] fill rectangles added to $::env(FILL_NET) after [elapsed]"
write_db $::env(FILL_FILLED_ODB)
puts "fill_database: wrote $::env(FILL_FILLED_ODB) after [elapsed]"
