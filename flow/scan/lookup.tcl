# Scan lookups

# Return the pad cell on a top-level port.
proc scan_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 301 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  utl::error FLW 302 "no pad on port $port"
}

# Return the cell that drives a net, through buffers and hold delay cells, and the inversions met.
# The walk ends early at the instance stop.
proc scan_source {net {stop ""}} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $stop} {
      return [list $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $inst $inverted]
    }
  }
}

# Return the clock tree and active edge of a clock pin: clk, rx_clk, tx_div or tck, rise or fall.
# Gated branches belong to the tree of their gate. The test clock muxes start the rx_clk and tx_div
# trees, and the pads start the others.
proc scan_clock {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    lassign [scan_source $net] inst flip
    set inverted [expr {$inverted ^ $flip}]
    if {$inst eq ""} { utl::error FLW 303 "clock of [[$iterm getInst] getName] has no driver" }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set edge [expr {$inverted ? "fall" : "rise"}]
    if {[string match */u_rx_clock_mux/* $name]} { return [list rx_clk $edge] }
    if {[string match */u_tx_clock_mux/* $name]} { return [list tx_div $edge] }
    if {[string match sg13g2_IOPad* $master]} {
      set port [[[[$inst findITerm pad] getNet] getBTerms] getName]
      return [list $port $edge]
    }
    if {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    utl::error FLW 304 "clock of [[$iterm getInst] getName] comes from $name ($master)"
  }
}

# Return why a flop stays off the chains, or an empty string if it belongs on one.
# The TAP holds the test set-up during scan, and the reset synchronizers are held in reset in test mode.
proc scan_excluded {inst tree} {
  set module [[$inst getModule] getName]
  if {$tree eq "tck" || [string match u_core/u_tap/* [$inst getName]]} { return "TAP register" }
  if {[string match prc_reset_sync* $module]} { return "reset synchronizer" }
  return ""
}

# Return the stages of every synchronizer on the chains, first stage first, keyed by its module.
proc scan_synchronizers {block} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
    set module [[$inst getModule] getName]
    if {[string match prc_sync* $module]} { dict lappend members $module $inst }
  }
  set stages [dict create]
  dict for {module insts} $members {
    set ordered {}
    set first ""
    foreach inst $insts {
      lassign [scan_source [[$inst findITerm D] getNet]] source
      if {$source eq "" || $source ni $insts} { set first $inst }
    }
    set inst $first
    while {$inst ne "" && $inst ni $ordered} {
      lappend ordered $inst
      set next ""
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $insts} { set next [$iterm getInst] }
      }
      set inst $next
    }
    if {[llength $ordered] != [llength $insts]} {
      utl::error FLW 305 "synchronizer $module: stages not in one line"
    }
    dict set stages $module $ordered
  }
  return $stages
}
