# Floorplan with faults the floorplan check must find

# Turn one accumulator bank by 180 degrees, which puts its pins on the wrong edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    puts "bad_floorplan: [$inst getName] turned R180"
    break
  }
}

# Move one cell into the halo below the first line buffer's pin edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set box [[$block findInst u_core/u_line_buffers/u_pix0/u_macro] getBBox]
    $inst setLocation [expr {[$box xMin] + 20000}] [expr {[$box yMin] - 10000}]
    puts "bad_floorplan: [$inst getName] moved 10 um below u_pix0"
    break
  }
}
