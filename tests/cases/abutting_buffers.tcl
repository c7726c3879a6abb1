# Line buffers 0.43 um apart, as in the floorplan before the macro spacing rule

# Move pix1 west until it stands 0.43 um from pix0.
set block [ord::get_db_block]
set first [$block findInst u_core/u_line_buffers/u_pix0/u_macro]
set second [$block findInst u_core/u_line_buffers/u_pix1/u_macro]
set gap [ord::microns_to_dbu 0.43]
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMax] + $gap}] [[$second getBBox] yMin]
puts "abutting_buffers: [$second getName] moved to 0.43 um from [$first getName]"
