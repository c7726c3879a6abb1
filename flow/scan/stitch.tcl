# Scan chain stitching

source [file join [file dirname [info script]] lookup.tcl]

set block [ord::get_db_block]
set chains 8
if {[info exists ::env(SCAN_DIR)]} {
  set scan_dir $::env(SCAN_DIR)
} else {
  set scan_dir $::env(RESULTS_DIR)/scan
}
file mkdir $scan_dir

# Find the qualified scan enable and the scan ports inside the pads
set scan_enable [[[$block findInst u_core/u_scan_enable/u_gate] findITerm X] getNet]
set test_mode [[[$block findInst u_core/u_tap/u_test_mode_buf] findITerm X] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [scan_pad $block rx_data\[$chain\]]
  set scan_in($chain) [[$pad findITerm p2c] getNet]
  set scan_in_pad($chain) $pad
  set scan_out_pad($chain) [scan_pad $block tx_data\[$chain\]]
}

# Sort the flops onto the chains or off them
set chain_flops {}
set excluded {}
set excluded_reasons [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    utl::warn FLW 310 "[$inst getName] ($master) has no scan twin and stays off the chains"
    continue
  }
  if {![string match sg13g2_sdf* $master]} { continue }
  if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
    utl::error FLW 311 "[$inst getName] is already stitched"
  }
  lassign [scan_clock [$inst findITerm CLK]] tree edge
  set tree_of($inst) $tree
  set edge_of($inst) $edge
  set reason [scan_excluded $inst $tree]
  if {$reason eq ""} {
    lappend chain_flops $inst
  } else {
    lappend excluded $inst
    dict incr excluded_reasons $reason
  }
}
dict for {reason count} $excluded_reasons { puts "stitch: $count flops left off as $reason" }

# Number the synchronizer stages
set unit_of [dict create]
set stage_of [dict create]
set unit 0
dict for {module stages} [scan_synchronizers $block] {
  incr unit
  set position 0
  foreach inst $stages {
    dict set unit_of $inst sync$unit
    dict set stage_of $inst [incr position]
  }
}

# Write the macro rows, pads and flops for the ordering
set dbu [$block getDbUnitsPerMicron]
set flop_file $scan_dir/scan_flops.txt
set order_file $scan_dir/scan_order.txt
set out [open $flop_file w]
set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  set kind [expr {[string match *512x16* [$master getName]] ? "bank" : "macro"}]
  dict lappend rows "$kind [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
dict for {row spans} $rows { puts $out "strip $row $spans" }
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {kind pad} [list scan_in $scan_in_pad($chain) scan_out $scan_out_pad($chain)] {
    set box [$pad getBBox]
    puts $out "$kind $chain [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  }
}
foreach inst $chain_flops {
  lassign [$inst getLocation] x y
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "-"}]
  set stage [expr {[dict exists $stage_of $inst] ? [dict get $stage_of $inst] : 0}]
  puts $out "flop [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $tree_of($inst) $edge_of($inst) $unit $stage"
}
close $out

# Order the chains by placement
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python [file join [file dirname [info script]] order.py] $flop_file $order_file]
set order [open $order_file]
foreach line [split [string trim [read $order]] "\n"] {
  regexp {^(\d+) (\S+)$} $line -> chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 312 "order names no instance $name" }
  lappend members($chain) $inst
}
close $order

# Tie the scan pins of the flops off the chains low
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set count 0
foreach inst $excluded {
  set tie [odb::dbInst_create $block $tie_low scan_tie_[incr count]]
  set net [odb::dbNet_create $block scan_tie_${count}_low]
  [$tie findITerm L_LO] connect $net
  [$inst findITerm SCE] connect $net
  [$inst findITerm SCD] connect $net
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
}

# Stitch each chain, with a lockup latch where it leaves a rising-edge flop for another clock tree or
# for a falling-edge flop. The latch opens while the launching clock is low, so it passes the bit half a
# cycle after the launching edge and a falling-edge flop behind it still takes the previous bit.
set latch [[ord::get_db] findMaster sg13g2_dllrq_1]
set mux [[ord::get_db] findMaster sg13g2_mux2_2]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous ""
  set net $scan_in($chain)
  set count 0
  foreach inst $members($chain) {
    if {$previous ne "" && $edge_of($previous) eq "rise" &&
        ($tree_of($previous) ne $tree_of($inst) || $edge_of($inst) eq "fall")} {
      set name scan_lockup_${chain}_[incr count]
      set lockup [odb::dbInst_create $block $latch $name]
      set tie [odb::dbInst_create $block $tie_high ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_high]
      set latched [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      [$lockup findITerm D] connect $net
      [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm Q] connect $latched
      foreach cell [list $lockup $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      puts "stitch: chain $chain $name from $tree_of($previous) $edge_of($previous) to $tree_of($inst) $edge_of($inst)"
      set net $latched
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # Put the chain end on the transmit pad in test mode
  set pin [$scan_out_pad($chain) findITerm c2p]
  set functional [$pin getNet]
  set output [odb::dbNet_create $block scan_out_$chain]
  set select [odb::dbInst_create $block $mux scan_out_mux_$chain]
  $pin disconnect
  $pin connect $output
  [$select findITerm A0] connect $functional
  [$select findITerm A1] connect $net
  [$select findITerm S] connect $test_mode
  [$select findITerm X] connect $output
  lassign [scan_source $functional] driver
  $select setLocation {*}[$driver getLocation]
  $select setPlacementStatus PLACED
}
puts "stitch: [llength $chain_flops] flops on $chains chains, $lockups lockup latches, [llength $excluded] flops tied off"

# Trace, check and write the chains
source [file join [file dirname [info script]] chains.tcl]
