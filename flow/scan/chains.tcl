# Scan chain trace and check

source [file join [file dirname [info script]] lookup.tcl]

if {[ord::get_db_block] eq "NULL"} {
  puts "chains: $::env(SCAN_ODB)"
  read_db $::env(SCAN_ODB)
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "chains: applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set chains 8
set balance 10
# A serpentine through this floorplan's flops averages about 21 um a connection, and an order that
# ignores placement about 1,100 um.
set max_mean_hop 60.0
if {[info exists ::env(SCAN_DIR)]} {
  set scan_dir $::env(SCAN_DIR)
} else {
  set scan_dir $::env(RESULTS_DIR)/scan
}
file mkdir $scan_dir
set ::scan_failures 0

proc scan_fail {message} {
  puts "FAIL $message"
  incr ::scan_failures
}

# Return the scan pins that a net reaches through buffers, hold cells and inverters, with their polarity.
proc scan_sinks {net inverted scan_muxes} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb|inv)} $master]} {
      set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet] $flip $scan_muxes]
        }
      }
    } elseif {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
              ([string match sg13g2_dllrq* $master] && $pin eq "D") ||
              ($inst in $scan_muxes && $pin eq "A1")} {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

proc verilog_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# Find the test mode buffer, the scan enable qualifier and the scan output muxes
set test_mode_buffer [$block findInst u_core/u_tap/u_test_mode_buf]
set scan_enable_gate [$block findInst u_core/u_scan_enable/u_gate]
if {$scan_enable_gate eq "NULL"} {
  scan_fail "no scan enable qualifier u_core/u_scan_enable/u_gate"
} else {
  if {[lindex [scan_source [[$scan_enable_gate findITerm A] getNet]] 0] ne [scan_pad $block scan_en]} {
    scan_fail "scan enable qualifier input A is off the scan_en pad"
  }
  if {[scan_source [[$scan_enable_gate findITerm B] getNet] $test_mode_buffer] ne [list $test_mode_buffer 0]} {
    scan_fail "scan enable qualifier input B is off test_mode"
  }
}
set scan_muxes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [scan_pad $block tx_data\[$chain\]]
  lassign [scan_source [[$pad findITerm c2p] getNet]] mux inverted
  if {$mux eq "" || ![string match sg13g2_mux2* [[$mux getMaster] getName]] || $inverted} {
    scan_fail "tx_data\[$chain\] has no scan output mux in front of its pad"
    set mux ""
  } elseif {[scan_source [[$mux findITerm S] getNet] $test_mode_buffer] ne [list $test_mode_buffer 0]} {
    scan_fail "[$mux getName] is not selected by test_mode"
  }
  set scan_mux($chain) $mux
  lappend scan_muxes $mux
}

# Sort the scan flops onto the chains or off them
set expected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll)} $master] && ![string match scan_lockup_* [$inst getName]]} {
    puts "chains: [$inst getName] ($master) has no scan twin"
  }
  if {![string match sg13g2_sdf* $master]} { continue }
  lassign [scan_clock [$inst findITerm CLK]] tree edge
  set tree_of($inst) $tree
  set edge_of($inst) $edge
  set reason [scan_excluded $inst $tree]
  if {$reason eq ""} {
    lappend expected $inst
    continue
  }
  foreach pin {SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    set source [expr {$net eq "NULL" ? "" : [lindex [scan_source $net] 0]}]
    if {$source eq "" || [[$source getMaster] getName] ne "sg13g2_tielo"} {
      scan_fail "[$inst getName] ($reason) has $pin not tied low"
    }
  }
}

# Check that every clock gate opens in shift from the qualified scan enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} { continue }
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [scan_source $net] ne [list $scan_enable_gate 0]} {
    scan_fail "clock gate [$inst getName] has SCE off the qualified scan enable"
  }
}
puts "chains: $gates clock gates take the qualified scan enable"

# Trace each chain from its scan input to its output mux
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set elements {}
  set net [[[scan_pad $block rx_data\[$chain\]] findITerm p2c] getNet]
  set inverted 0
  set ended 0
  while {!$ended} {
    set sinks [scan_sinks $net $inverted $scan_muxes]
    if {[llength $sinks] != 1} {
      set last [expr {[llength $elements] ? [[lindex $elements end 1] getName] : "rx_data\[$chain\]"}]
      scan_fail "chain $chain: [llength $sinks] scan pins follow $last"
      break
    }
    lassign [lindex $sinks 0] iterm inverted
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst in $scan_muxes} {
      if {$inst ne $scan_mux($chain)} { scan_fail "chain $chain ends on [$inst getName]" }
      set ended 1
    } elseif {[dict exists $on_chain $inst]} {
      scan_fail "chain $chain: [$inst getName] is met twice"
      break
    } elseif {[string match sg13g2_dllrq* $master]} {
      lassign [scan_clock [$inst findITerm GATE_N]] tree edge
      lappend elements [list lockup $inst $tree $edge $inverted]
      dict set on_chain $inst $chain
      if {[lindex [scan_source [[$inst findITerm RESET_B] getNet]] 0] eq "" ||
          [[[lindex [scan_source [[$inst findITerm RESET_B] getNet]] 0] getMaster] getName] ne "sg13g2_tiehi"} {
        scan_fail "[$inst getName] has RESET_B not tied high"
      }
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements [list flop $inst $tree_of($inst) $edge_of($inst) $inverted]
      dict set on_chain $inst $chain
      if {[scan_source [[$inst findITerm SCE] getNet]] ne [list $scan_enable_gate 0]} {
        scan_fail "[$inst getName] has SCE off the qualified scan enable"
      }
      set net [[$inst findITerm Q] getNet]
    }
  }
  set chain_elements($chain) $elements
  set scan_out_inverted($chain) $inverted
}

# Check that chain k ends on the flop of tx_data[k], whose scan output then equals the functional one
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $chain_elements($chain) end] kind inst
  if {$kind ne "flop" || [string first "u_core/u_tx_link/tx_data\[$chain\]" [verilog_name $inst]] != 0} {
    set last [expr {$inst eq "" ? "nothing" : [verilog_name $inst]}]
    scan_fail "chain $chain ends on $last, not on the flop of tx_data\[$chain\]"
  }
}

# Find flops missing from the chains
set missing {}
foreach inst $expected {
  if {![dict exists $on_chain $inst]} { lappend missing [$inst getName] }
}
if {[llength $missing]} {
  scan_fail "[llength $missing] scan flops on no chain, first [lindex $missing 0]"
}

# Check every step: a lockup latch wherever a rising-edge flop hands over to another clock tree or to a
# falling-edge flop, clocked by the launching tree, and none elsewhere.
set shortest ""
set longest ""
set lockup_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous ""
  set between {}
  set flops 0
  set cycles 0
  foreach element $chain_elements($chain) {
    lassign $element kind inst tree edge
    if {$kind eq "lockup"} {
      lappend between $element
      continue
    }
    incr flops
    incr cycles
    if {$previous eq ""} {
      if {$edge eq "fall"} { incr cycles -1 }
    } else {
      lassign $previous - launcher launch_tree launch_edge
      set needed [expr {$launch_edge eq "rise" && ($launch_tree ne $tree || $edge eq "fall")}]
      if {$needed && [llength $between] != 1} {
        scan_fail "chain $chain: [llength $between] lockups from [$launcher getName] ($launch_tree $launch_edge) to [$inst getName] ($tree $edge)"
      } elseif {!$needed && [llength $between]} {
        scan_fail "chain $chain: lockup [[lindex $between 0 1] getName] where none is needed"
      }
      foreach lockup $between {
        lassign $lockup - latch latch_tree latch_edge
        if {$latch_tree ne $launch_tree || $latch_edge ne "rise"} {
          scan_fail "chain $chain: [$latch getName] is clocked by $latch_tree ($latch_edge), not $launch_tree"
        }
      }
      # A falling-edge flop right behind a rising-edge one would take the same bit in the same cycle.
      if {$edge eq "fall" && $launch_edge eq "rise" && ![llength $between]} { incr cycles -1 }
    }
    incr lockup_total [llength $between]
    set previous $element
    set between {}
  }
  set flop_count($chain) $flops
  set shift_cycles($chain) $cycles
  if {$shortest eq "" || $flops < $shortest} { set shortest $flops }
  if {$longest eq "" || $flops > $longest} { set longest $flops }
}
if {$longest - $shortest > $balance} {
  scan_fail "chains hold $shortest to $longest flops, more than $balance apart"
}

# No chain ends on a synchronizer's first stage: each stage but the last hands on to the next one.
dict for {module stages} [scan_synchronizers $block] {
  set first [lindex $stages 0]
  if {![dict exists $on_chain $first]} { continue }
  set chain [dict get $on_chain $first]
  set names [lmap element $chain_elements($chain) { lindex $element 1 }]
  for {set stage 0} {$stage < [llength $stages] - 1} {incr stage} {
    set position [lsearch -exact $names [lindex $stages $stage]]
    if {[lindex $names [expr {$position + 1}]] ne [lindex $stages [expr {$stage + 1}]]} {
      scan_fail "chain $chain: synchronizer stage [[lindex $stages $stage] getName] does not hand on to its next stage"
    }
  }
}

# Measure the order: scan wire by Manhattan distance, and connections that must pass over a bank
# because no gap of its strip lies between their ends.
set dbu [$block getDbUnitsPerMicron]
set strip_banks [dict create]
foreach inst [$block getInsts] {
  if {[string match *512x16* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend strip_banks [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set gap [expr {10 * $dbu}]
set strips {}
dict for {middle spans} $strip_banks {
  set openings {}
  set west -1000000000
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - $west >= $gap} { lappend openings [list $west $low] }
    set west [expr {max($west, $high)}]
  }
  lappend openings [list $west 1000000000]
  lappend strips [list $middle $openings]
}
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total_wire 0.0
set total_hops 0
set total_crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set points [list [scan_centre [scan_pad $block rx_data\[$chain\]]]]
  foreach element $chain_elements($chain) {
    if {[lindex $element 0] eq "flop"} { lappend points [scan_centre [lindex $element 1]] }
  }
  if {$scan_mux($chain) ne ""} { lappend points [scan_centre $scan_mux($chain)] }
  set wire 0.0
  set crossings 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set wire [expr {$wire + (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    if {$i > 1 && $i < [llength $points] - 1} {
      foreach strip $strips {
        lassign $strip middle openings
        if {min($y1, $y2) >= $middle || $middle >= max($y1, $y2)} { continue }
        set open 0
        foreach opening $openings {
          lassign $opening west east
          if {min($x1, $x2) <= $east && max($x1, $x2) >= $west} { set open 1 }
        }
        if {!$open} { incr crossings }
      }
    }
  }
  set wire_of($chain) $wire
  set crossings_of($chain) $crossings
  set total_wire [expr {$total_wire + $wire}]
  incr total_hops [expr {[llength $points] - 1}]
  incr total_crossings $crossings
}
set mean_hop [expr {$total_hops ? $total_wire / $total_hops : 0.0}]
if {$mean_hop > $max_mean_hop} {
  scan_fail [format "scan connections average %.0f um, over %.0f um: not in placement order" $mean_hop $max_mean_hop]
}

# Write the chain order, one file a chain
for {set chain 0} {$chain < $chains} {incr chain} {
  set lockups [llength [lsearch -all -index 0 $chain_elements($chain) lockup]]
  set out [open $scan_dir/chain_$chain.txt w]
  puts $out "# Portolan-PRC scan chain $chain"
  puts $out "# scan_in rx_data\[$chain\]"
  puts $out "# scan_out tx_data\[$chain\]"
  puts $out "# flops $flop_count($chain)"
  puts $out "# lockups $lockups"
  puts $out "# shift_cycles $shift_cycles($chain)"
  puts $out "# scan_out_inverted $scan_out_inverted($chain)"
  puts $out "# position instance cell clock edge"
  set position 0
  foreach element $chain_elements($chain) {
    lassign $element kind inst tree edge inverted
    set cell [[$inst getMaster] getName]
    set mark [expr {$inverted ? " inverted" : ""}]
    if {$kind eq "lockup"} {
      puts $out "- [verilog_name $inst] $cell $tree low$mark"
    } else {
      puts $out "[incr position] [verilog_name $inst] $cell $tree $edge$mark"
    }
  }
  close $out
  puts [format "chains: chain %d rx_data\[%d\] to tx_data\[%d\]: %4d flops, %d lockups, %4d shift cycles, %5.1f mm, %d over a bank" \
    $chain $chain $chain $flop_count($chain) $lockups $shift_cycles($chain) [expr {$wire_of($chain) / 1000}] $crossings_of($chain)]
}
puts [format "chains: %d to %d flops, %d lockups, mean connection %.1f um, %d connections over a bank" \
  $shortest $longest $lockup_total $mean_hop $total_crossings]
puts "chains: order written to $scan_dir"

if {$::scan_failures} {
  utl::error FLW 320 "scan chains: $::scan_failures findings"
}
puts "chains: PASSED"
