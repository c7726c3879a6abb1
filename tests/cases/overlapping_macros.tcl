# Macro placement with an overlap the macro check must find

# Move the second bank half way onto the first.
set block [ord::get_db_block]
set first [$block findInst {u_core/u_vote/g_bank\[0\].u_bank/u_macro}]
set second [$block findInst {u_core/u_vote/g_bank\[1\].u_bank/u_macro}]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + [[$first getMaster] getWidth] / 2}] $y
puts "overlapping_macros: [$second getName] moved onto [$first getName]"
