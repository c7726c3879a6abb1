# One signal wire on TopMetal1, which the routing layer check must find

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]

# Take the first routed signal net inside the core.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![llength [$net getBTerms]]} { break }
}
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y

# Append a 20 um segment to its wire, beside the wire's own first pin.
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
puts "top_metal_wire: [$net getName] gets a TopMetal1 segment at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
