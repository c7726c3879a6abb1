# Floorplan and scan check of the placed design

set utilization_target 0.52
set utilization_tolerance 0.03
set halo 40.0
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

puts "check_floorplan: $::env(PLACED_ODB)"
read_db $::env(PLACED_ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_floorplan: applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config

# Sort the instances into macros, pads and standard cells.
set macros {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match PAD* [$master getType]]} {
    lappend pads $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# utilization: cells and macros over the core
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f x %.0f um), target %.0f%% +- %.0f" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} { fail $text } else { pass $text }

# legal placement of every cell and macro
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  pass "check_placement is clean"
}

# square die
if {[$die dx] != [$die dy]} { fail "die is [$die dx] x [$die dy] dbu, not square" } else { pass "square die" }

# Return the side of the box that the macro's signal pins lie on: north or south.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  set below 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { continue }
    if {$y > $middle} { incr above } else { incr below }
  }
  if {$above && $below} { return mixed }
  return [expr {$above ? "north" : "south"}]
}

# macro orientation and pin sides: line buffers pix down, mag and dir up, upper banks down, lower up
set before $failures
set expected_sides {u_pix0 south u_pix1 south u_mag0 north u_mag1 north u_dir north}
set bank_rows {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} { fail "$name is placed $orient, not R0 or MX" }
  set side [pin_side $inst]
  set want ""
  foreach {unit face} $expected_sides {
    if {[string match "*/$unit/u_macro" $name]} { set want $face }
  }
  if {[string match "*u_vote/g_bank*" $name]} {
    lappend bank_rows [list [[$inst getBBox] yMin] $inst]
  } elseif {$want eq ""} {
    fail "$name is no macro of the floorplan"
  } elseif {$side ne $want} {
    fail "$name has its pins on the $side edge, not $want"
  }
}
set rows [lsort -unique -integer [lmap entry $bank_rows { lindex $entry 0 }]]
if {[llength $rows] != 2} {
  fail "the banks stand in [llength $rows] rows, not two strips"
} else {
  foreach entry $bank_rows {
    lassign $entry y inst
    set want [expr {$y == [lindex $rows 1] ? "south" : "north"}]
    set side [pin_side $inst]
    if {$side ne $want} { fail "[$inst getName] has its pins on the $side edge, not $want" }
  }
  set channel [expr {([lindex $rows 1] - [lindex $rows 0]) / double($dbu) - 219.77}]
  if {$channel < 360.0} { fail [format "vote channel %.0f um between pin edges" $channel] }
}
if {$failures == $before} { pass "[llength $macros] macros R0 or MX with their pins on the planned edges" }

# Halos: no cell within 40 um of a macro, and macros 80 um apart or abutting none.
set reach [expr {round($halo * $dbu)}]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
        [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
      lappend intruders "[$inst getName] near [$macro getName]"
      break
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells inside a 40 um macro halo, first [lindex $intruders 0]"
} else {
  pass "no cell inside a 40 um macro halo"
}
set before $failures
foreach macro $macros {
  set one [$macro getBBox]
  foreach other $macros {
    if {$other eq $macro} { continue }
    set two [$other getBBox]
    set gap_x [expr {max([$two xMin] - [$one xMax], [$one xMin] - [$two xMax])}]
    set gap_y [expr {max([$two yMin] - [$one yMax], [$one yMin] - [$two yMax])}]
    if {$gap_x < 0 && $gap_y < 0} { fail "[$macro getName] overlaps [$other getName]" }
  }
}
if {$failures == $before} { pass "macros do not overlap" }

# macro spacing: the kit's nwell and buried-layer rules need 3.2 um between macros, the floorplan 5 um
set before $failures
set macro_gap [expr {round(5.0 * $dbu)}]
foreach macro $macros {
  set one [$macro getBBox]
  foreach other $macros {
    if {[string compare [$other getName] [$macro getName]] <= 0} { continue }
    set two [$other getBBox]
    set gap_x [expr {max([$two xMin] - [$one xMax], [$one xMin] - [$two xMax])}]
    set gap_y [expr {max([$two yMin] - [$one yMax], [$one yMin] - [$two yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap >= 0 && $gap < $macro_gap} {
      fail [format "%s is %.2f um from %s, under 5 um" [$macro getName] [expr {double($gap) / $dbu}] [$other getName]]
    }
  }
}
if {$failures == $before} { pass "macros at least 5 um apart" }

# BIST clocks on the functional clock nets
set before $failures
foreach macro $macros {
  foreach {bist functional} {A_BIST_CLK A_CLK B_BIST_CLK B_CLK} {
    set bist_pin [$macro findITerm $bist]
    set clock_pin [$macro findITerm $functional]
    if {$bist_pin eq "NULL" || $clock_pin eq "NULL"} {
      fail "[$macro getName] has no $bist or $functional pin"
      continue
    }
    set bist_net [$bist_pin getNet]
    set clock_net [$clock_pin getNet]
    if {$clock_net eq "NULL" || $bist_net ne $clock_net} {
      set names [lmap net [list $bist_net $clock_net] { expr {$net eq "NULL" ? "no net" : [$net getName]} }]
      fail "[$macro getName] $bist is on [lindex $names 0], not on the $functional net [lindex $names 1]"
    }
  }
}
if {$failures == $before} { pass "[llength $macros] macros with A_BIST_CLK and B_BIST_CLK on the A_CLK and B_CLK nets" }

# pad sides: receive west, transmit east, clock and resets north, JTAG south
set before $failures
set want_side {rx_* west tx_* east clk north rst_n north scan_en north tck south tms south tdi south tdo south trst_n south}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  set pad ""
  foreach iterm [$net getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} { continue }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set side [lindex [lsort -index 1 -real [list [list west $x] [list east [expr {[$die dx] - $x}]] \
    [list south $y] [list north [expr {[$die dy] - $y}]]]] 0 0]
  foreach {pattern want} $want_side {
    if {[string match $pattern $name] && $side ne $want} { fail "pad of $name is on the $side side, not $want" }
  }
}
if {$failures == $before} { pass "signal pads on their sides" }

# routing layers
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
if {$lowest ne "Metal2" || $highest ne "Metal5"} {
  fail "signal routing set to $lowest .. $highest, not Metal2 .. Metal5 over Metal1 pins"
} else {
  pass "signal routing on Metal1 pins and Metal2 .. Metal5"
}
set top_level [[[$block getTech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# spare islands: the whole mix at every island, inputs tied low, outputs free
source flow/spare_sites.tcl
set spare_reach 200.0
set islands [spare_islands $block]
set found [dict create]
set spare_x [dict create]
set spare_y [dict create]
set loose {}
foreach inst $cells {
  if {![regexp {^spare_([a-z]+[0-9]*)_} [$inst getName] -> island]} { continue }
  dict lappend found $island [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict lappend spare_x $island [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend spare_y $island [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} && $net eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on no supply net"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo [$net getName]])} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] not tied"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
set complete 0
set centres {}
foreach island $islands {
  set name [lindex $island 0]
  set have [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
  set missing {}
  foreach {master count} $::spare_mix {
    set got [llength [lsearch -all -exact $have $master]]
    if {$got < $count} { lappend missing "$master [expr {$count - $got}]" }
  }
  if {[llength $missing]} {
    fail "spare island $name has [llength $have] cells, missing [join $missing {, }]"
    continue
  }
  incr complete
  set xs [dict get $spare_x $name]
  set ys [dict get $spare_y $name]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {name masters} $found { llength $masters }]]
if {$complete == [llength $islands]} {
  pass "$spare_count spare cells in $complete islands of [expr {$spare_count / $complete}]"
}
if {[llength $loose]} { fail "[llength $loose] spare pins miswired, first [lindex $loose 0]" } else { pass "spare supplies joined, inputs tied low, outputs free" }
if {[llength $centres]} {
  set reach 0.0
  set farthest ""
  foreach inst $cells {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [format "%s at (%.0f, %.0f)" [$inst getName] $x $y]
    }
  }
  set text [format "every cell within %.0f um of a spare island (farthest %s), limit %.0f um" $reach $farthest $spare_reach]
  if {$reach > $spare_reach} { fail $text } else { pass $text }
}

# scan flops: every flop swapped for its scan twin, spares aside
set scan 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
if {$scan == 0 || [llength $plain]} {
  fail "$scan scan flops, [llength $plain] flops without scan, first [lindex $plain 0]"
} else {
  pass "$scan scan flops and no flop without scan"
}

if {$failures} {
  puts "check_floorplan: FAILED, $failures findings"
  exit 1
}
puts "check_floorplan: PASSED"
