# Clock tree check at the ports and macros

# One pin budget covers every bit of a port (3.5 ns receive, 8.5 ns transmit window), so skew among its registers gets 300 ps.
set port_spread_limit 0.300
# The read path binds: data reach core registers 6.56 ns after the macro clock, so a macro clocked up to
# 500 ps after the core registers still leaves about 1 ns of the cycle. Clocking it early only gives that
# path time, and the macro inputs have 5 ns of setup to spare, so up to 1.5 ns early is allowed.
set macro_late_limit 0.500
set macro_early_limit 1.500

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_clocks: FAILED, $::failures findings"
    exit 1
  }
  puts "check_clocks: PASSED"
}

# corner views from the kit
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set views [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
      sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
      sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set views [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
      sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
      sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "unknown corner $corner, not slow or fast"
    finish
  }
}
foreach view $views {
  puts "check_clocks: reading $kit/$view"
  read_liberty $kit/$view
}

# database and constraints
set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : ""}]
if {$database eq "" || ![file exists $database]} {
  fail "no database '$database' (FINAL_ODB)"
  finish
}
puts "check_clocks: $database at the $corner corner"
read_db $database
read_sdc constraints/func.sdc

# clocks
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"} {
  puts "check_clocks: ideal clocks, so the figures test the check and are no insertion delays"
} else {
  set_propagated_clock [all_clocks]
}

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "check_clocks: reading $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[grt::have_routes]} {
    puts "check_clocks: parasitics estimated from global routes"
    estimate_parasitics -global_routing
  } else {
    puts "check_clocks: no global routes in the session, so parasitics are estimated from placement"
    estimate_parasitics -placement
  }
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_clocks: applying $::env(CASE)"
  source $::env(CASE)
}

# Sort the register clock pins into macro pins and the rest, by instance.
set block [ord::get_db_block]
set macros {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    lappend macro_names [string map {\\ ""} [$inst getName]]
  }
}
set clock_pins [all_registers -clock_pins]
set clock_pin [dict create]
foreach pin $clock_pins {
  set inst [get_full_name [$pin instance]]
  if {$inst ni $macro_names} { dict set clock_pin $inst [get_full_name $pin] }
}

# Collect the registers that capture the rx pads. The chain heads take rx_data on their scan inputs
# only in shift, so SCD endpoints are left out.
set receive {}
set served {}
foreach end [find_timing_paths -from [get_ports {rx_valid rx_data[*]}] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[string match */SCD $name]} { continue }
  set inst [get_full_name [$pin instance]]
  if {![dict exists $clock_pin $inst]} {
    fail "receive endpoint $name is no register"
    continue
  }
  if {$inst ni $receive} { lappend receive $inst }
  lappend served [get_full_name [get_property $end startpoint]]
}
foreach port [get_ports {rx_valid rx_data[*]}] {
  if {[get_full_name $port] ni $served} { fail "input [get_full_name $port] reaches no register" }
}

# Collect the registers that launch the tx outputs.
set transmit {}
set served {}
foreach end [find_timing_paths -to [get_ports {tx_valid tx_mark tx_fault tx_data[*]}] -path_delay max \
               -group_path_count 100000 -endpoint_path_count 1000] {
  set pin [get_property $end startpoint]
  set output [get_full_name [get_property $end endpoint]]
  set inst [get_full_name [$pin instance]]
  if {![dict exists $clock_pin $inst]} {
    fail "output $output starts at [get_full_name $pin], no register"
    continue
  }
  if {$inst ni $transmit} { lappend transmit $inst }
  lappend served $output
}
foreach port [get_ports {tx_valid tx_mark tx_fault tx_data[*]}] {
  if {[get_full_name $port] ni $served} { fail "output [get_full_name $port] is launched by no register" }
}

# Return {clock latency} of the latest rising arrival at a clock pin, with the latency in ns from the
# clock's own edge, or {} for a pin that no clock reaches.
proc clock_arrival {pin} {
  set best {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {![string match "*(clock*" $tag]} { continue }
      if {![regexp {^\d+ \S+ \^max (\S+) (\^|v) \(clock} $tag -> clock edge]} {
        lappend ::unparsed "[get_full_name $pin]: $tag"
        continue
      }
      set waveform [[get_clocks $clock] waveform]
      set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
      set latency [expr {([$path arrival] - $edge_time) * 1e9}]
      if {$best eq "" || $latency > [lindex $best 1]} { set best [list $clock $latency] }
    }
    $iterator finish
  }
  return $best
}

# Return "count min mean max" of a list of latencies.
proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Measure every register and macro clock pin once.
set unparsed {}
set arrival [dict create]
set unclocked {}
set spare_flops 0
foreach pin $clock_pins {
  set found [clock_arrival $pin]
  if {$found eq "" && [regexp {^spare_[a-z]+[0-9]*_dfrbp_1_[0-9]+/CLK$} [get_full_name $pin]]} {
    # Spare flops keep their clock pin tied low until a metal fix uses them.
    incr spare_flops
  } elseif {$found eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set arrival [get_full_name $pin] $found
  }
}
if {[llength $unparsed]} { fail "[llength $unparsed] clock arrivals unparsed, first [lindex $unparsed 0]" }
if {$spare_flops} { puts "check_clocks: $spare_flops spare flops with their clock tied low" }
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins reached by no clock, first [lrange $unclocked 0 4]"
} else {
  pass "[expr {[llength $clock_pins] - $spare_flops}] register and macro clock pins, each reached by a clock"
}

# insertion delay of each tree at its registers
set core_mean ""
foreach tree {clk rx_clk tx_div tck} {
  set values {}
  dict for {inst pin} $clock_pin {
    if {![dict exists $arrival $pin]} { continue }
    lassign [dict get $arrival $pin] clock latency
    if {$clock eq $tree} { lappend values $latency }
  }
  if {![llength $values]} {
    fail "clock $tree reaches no register"
    continue
  }
  lassign [spread $values] count low mean high
  if {$tree eq "clk"} { set core_mean $mean }
  puts [format "     %-7s %5d registers, insertion delay min %.3f mean %.3f max %.3f ns, skew %.0f ps" \
    $tree $count $low $mean $high [expr {1000 * ($high - $low)}]]
}
if {$core_mean eq ""} { finish }

# Check the spread of each port group and report its offset from the core registers.
foreach {group members} [list "receive port registers" $receive "transmit port registers" $transmit] {
  set values {}
  set clocks {}
  foreach inst $members {
    set pin [dict get $clock_pin $inst]
    if {![dict exists $arrival $pin]} { continue }
    lassign [dict get $arrival $pin] clock latency
    lappend values $latency
    if {$clock ni $clocks} { lappend clocks $clock }
  }
  if {![llength $values]} {
    fail "$group: no clocked register found"
    continue
  }
  lassign [spread $values] count low mean high
  set text [format "%s: %d on %s, %.3f to %.3f ns, spread %.0f ps (limit %.0f), mean %+.0f ps from the clk registers" \
    $group $count [join $clocks ,] $low $high [expr {1000 * ($high - $low)}] [expr {1000 * $port_spread_limit}] \
    [expr {1000 * ($mean - $core_mean)}]]
  if {$high - $low > $port_spread_limit} { fail $text } else { pass $text }
}

# Check every macro clock pin against the core registers' mean.
set values {}
set missing {}
foreach inst $macros {
  foreach port {A_CLK B_CLK} {
    set pin [get_pins $inst/$port]
    set found [clock_arrival $pin]
    if {$found eq ""} {
      lappend missing $inst/$port
      continue
    }
    set latency [lindex $found 1]
    lappend values $latency
  }
}
if {[llength $missing]} { fail "[llength $missing] macro clock pins reached by no clock, first [lrange $missing 0 4]" }
if {![llength $values]} {
  fail "no macro clock pin found"
} else {
  lassign [spread $values] count low mean high
  set text [format "SRAM clock pins: %d, %.3f to %.3f ns, spread %.0f ps, %+.0f to %+.0f ps from the clk registers (limits %+.0f to %+.0f)" \
    $count $low $high [expr {1000 * ($high - $low)}] [expr {1000 * ($low - $core_mean)}] [expr {1000 * ($high - $core_mean)}] \
    [expr {-1000 * $macro_early_limit}] [expr {1000 * $macro_late_limit}]]
  if {$low - $core_mean < -$macro_early_limit || $high - $core_mean > $macro_late_limit} { fail $text } else { pass $text }
}

finish
