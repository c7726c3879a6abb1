# Spare cell islands

# Each island holds this mix. The tie-low cells hold the inputs of the others, at most eight pins
# each, and stay free for a fix once those are cut away.
set ::spare_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_buf_8 1
  sg13g2_mux2_1 1
  sg13g2_a21o_1 1
  sg13g2_dfrbp_1 2
  sg13g2_tiehi 1
  sg13g2_tielo 3
}

# Islands stand at most this far apart along a channel, and a channel deeper than the depth limit
# gets a second line, so that any cell is within about 200 um of one.
set ::spare_pitch 240.0
set ::spare_depth 350.0
set ::spare_halo 40.0

# Return true when the box overlaps a macro or its halo.
proc spare_blocked {block x0 y0 x1 y1} {
  set halo [ord::microns_to_dbu $::spare_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {$x1 > [$box xMin] - $halo && $x0 < [$box xMax] + $halo &&
        $y1 > [$box yMin] - $halo && $y0 < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# Return the corner of a 40 x 10 um island centred as near (x, y) as the core and the macros allow.
proc spare_free_spot {block x y} {
  set core [$block getCoreArea]
  set width [ord::microns_to_dbu 40.0]
  set height [ord::microns_to_dbu 10.0]
  set step [ord::microns_to_dbu 10.0]
  set x [expr {$x - $width / 2}]
  set y [expr {$y - $height / 2}]
  for {set reach 0} {$reach < 40} {incr reach} {
    foreach {dx dy} [list 0 $reach 0 -$reach $reach 0 -$reach 0] {
      set px [expr {min(max($x + $dx * $step, [$core xMin]), [$core xMax] - $width)}]
      set py [expr {min(max($y + $dy * $step, [$core yMin]), [$core yMax] - $height)}]
      if {![spare_blocked $block $px $py [expr {$px + $width}] [expr {$py + $height}]]} {
        return [list $px $py]
      }
    }
  }
  error "no free spot for a spare island near ($x, $y)"
}

# Return the islands of a channel box as {name x y}, spread along its long side.
proc spare_channel_islands {block name x0 y0 x1 y1} {
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set depth [ord::microns_to_dbu $::spare_depth]
  set wide [expr {$x1 - $x0 >= $y1 - $y0}]
  set long [expr {$wide ? $x1 - $x0 : $y1 - $y0}]
  set short [expr {$wide ? $y1 - $y0 : $x1 - $x0}]
  set along [expr {int(ceil(double($long) / $pitch))}]
  set across [expr {int(ceil(double($short) / $depth))}]
  set islands {}
  set number 1
  for {set i 0} {$i < $along} {incr i} {
    for {set j 0} {$j < $across} {incr j} {
      set a [expr {round(($i + 0.5) * $long / $along)}]
      set b [expr {round(($j + 0.5) * $short / $across)}]
      if {$wide} {
        set spot [spare_free_spot $block [expr {$x0 + $a}] [expr {$y0 + $b}]]
      } else {
        set spot [spare_free_spot $block [expr {$x0 + $b}] [expr {$y0 + $a}]]
      }
      lappend islands [list $name$number {*}$spot]
      incr number
    }
  }
  return $islands
}

# Return the island next to the pads whose names match, at the core's edge.
proc spare_pad_island {block name pattern side} {
  set core [$block getCoreArea]
  set sum 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { error "no pads match $pattern" }
  set inset [ord::microns_to_dbu 10.0]
  if {$side eq "west"} {
    set x [expr {[$core xMin] + $inset}]
  } else {
    set x [expr {[$core xMax] - [ord::microns_to_dbu 50.0]}]
  }
  return [list [list $name {*}[spare_free_spot $block $x [expr {$sum / $count}]]]]
}

# Find the channels between the macro rows and return every island as {name x y} in dbu.
proc spare_islands {block} {
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::spare_halo]

  # line buffer rows and bank strips
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set key [list [[$inst getMaster] getName] [$box yMin]]
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] x0 y0 x1 y1
      dict set rows $key [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] [$box yMax]]
    } else {
      dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wide_rows {}
  set bank_rows {}
  dict for {key box} $rows {
    if {[lindex $key 0] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { lappend wide_rows $box } else { lappend bank_rows $box }
  }
  set wide_rows [lsort -integer -index 1 $wide_rows]
  set bank_rows [lsort -integer -index 1 $bank_rows]
  if {[llength $wide_rows] != 3 || [llength $bank_rows] != 2} {
    error "expected the direction, magnitude and pixel rows and two bank strips"
  }
  lassign $wide_rows dir mag pix
  lassign $bank_rows lower upper

  # channels between the rows
  set islands {}
  lappend islands {*}[spare_channel_islands $block edge [$core xMin] [expr {[lindex $mag 3] + $halo}] \
    [lindex $pix 2] [expr {[lindex $pix 1] - $halo}]]
  lappend islands {*}[spare_channel_islands $block kalman [expr {[lindex $pix 2] + $halo}] \
    [expr {[lindex $upper 3] + $halo}] [$core xMax] [$core yMax]]
  lappend islands {*}[spare_channel_islands $block vote [$core xMin] [expr {[lindex $lower 3] + $halo}] \
    [$core xMax] [expr {[lindex $upper 1] - $halo}]]
  lappend islands {*}[spare_channel_islands $block south [$core xMin] [$core yMin] \
    [$core xMax] [expr {[lindex $lower 1] - $halo}]]
  lappend islands {*}[spare_channel_islands $block west [$core xMin] [expr {[lindex $dir 3] + $halo}] \
    [expr {[lindex $lower 0] - $halo}] [expr {[lindex $lower 3] + $halo}]]

  # beside the receive and transmit pads
  lappend islands {*}[spare_pad_island $block rx u_pad_rx_* west]
  lappend islands {*}[spare_pad_island $block tx u_pad_tx_* east]
  return $islands
}
