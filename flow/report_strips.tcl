# Nets across the bank strips

puts "report_strips: $::env(MODE) at $::env(CORNER) on $::env(ODB)"
source flow/corner_views.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_cmd_units -capacitance fF -time ns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return {xMin yMin xMax yMax} around a list of instances.
proc extent {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

proc um {value} { format %.1f [expr {double($value) / $::dbu}] }

# find the magnitude row and both bank strips
set magnitude {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[string match *u_mag* [$inst getName]]} { lappend magnitude $inst }
  if {[string match *512x16* [[$inst getMaster] getName]]} { lappend banks $inst }
}
if {![llength $magnitude] || ![llength $banks]} {
  puts "report_strips: no magnitude line buffers or no banks in $::env(ODB)"
  exit 1
}
set strip_tops [lsort -integer -unique [lmap inst $banks { [$inst getBBox] yMax }]]
set upper [lmap inst $banks { expr {[[$inst getBBox] yMax] == [lindex $strip_tops end] ? $inst : [continue]} }]
set lower [lmap inst $banks { expr {[[$inst getBBox] yMax] != [lindex $strip_tops end] ? $inst : [continue]} }]
set rows [list magnitude [extent $magnitude] upper [extent $upper] lower [extent $lower]]
set row_names {magnitude "magnitude row" upper "upper strip" lower "lower strip"}
dict for {row box} $rows {
  lassign $box x0 y0 x1 y1
  puts "report_strips: [dict get $row_names $row] x [um $x0] to [um $x1] um, y [um $y0] to [um $y1] um"
}

# library cells that only repeat their input
set repeater [dict create]
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set ::repeater $name [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::repeater $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc is_port {term} { string match *dbBTerm $term }

proc pin_name {term} {
  if {[is_port $term]} { return [$term getName] }
  return [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# Return the drivers met while tracing a net back through buffers and inverters, the root last.
proc drivers_back {net} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $chain }
    lappend chain $driver
    if {[is_port $driver]} { return $chain }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} { return $chain }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} { return $chain }
    set net $input
  }
  return $chain
}

# Sort a crossing net into its class by its root driver and by the sinks across the strip from its driver.
proc classify {chain far is_clock} {
  if {$is_clock} { return clock }
  set root [lindex $chain end]
  set source [expr {$root eq "" ? "" : [pin_name $root]}]
  set path [lmap term $chain { pin_name $term }]
  set sinks [lmap term $far { pin_name $term }]
  if {[lsearch -glob $path *u_test_mode_buf/*] >= 0} { return test_mode }
  if {[lsearch -glob $path *u_pad_scan_en/*] >= 0 || "scan_en" in $path || [lsearch -glob $sinks */SCE] >= 0} { return "scan enable" }
  if {[lsearch -glob $sinks */SCD] >= 0 || [lsearch -glob $sinks lockup_*/D] >= 0 || [lsearch -glob $sinks scan_out_mux_*/A1] >= 0} {
    return "scan chains"
  }
  if {[lsearch -glob $sinks */RESET_B] >= 0 || [string match *reset_sync/* $source] || $source in {u_pad_rst_n/p2c u_pad_trst_n/p2c}} {
    return resets
  }
  if {[string match u_core/u_edge/* $source] && [lsearch -glob $sinks u_core/u_vote/*] >= 0} { return "edge points" }
  set from_macro [expr {$root ne "" && ![is_port $root] && [[[$root getInst] getMaster] isBlock]}]
  if {[string match u_core/u_peak/* $source] || [lsearch -glob $sinks u_core/u_peak/*] >= 0 || ($from_macro && [string match u_core/u_vote/* $source])} {
    return "peak reduction"
  }
  if {[string match u_core/u_vote/* $source] && [lsearch -glob $sinks u_core/u_vote/*] >= 0} { return "rho buses" }
  if {[regexp {^(u_core/[^/]+)/} $source -> prefix]} { return "other $prefix" }
  if {[regexp {^([^/]+)/} $source -> prefix]} { return "other [regsub {[_0-9]+$} $prefix {}]" }
  return "other top"
}

# Return {pin limit value slack} of the worst slew and capacitance check on a net.
proc limit_checks {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -digits 3
  set text [sta::redirect_string_end]
  set found [dict create slew {} capacitance {}]
  set check ""
  foreach line [split $text \n] {
    if {[string match "max slew*" $line]} { set check slew }
    if {[string match "max capacitance*" $line]} { set check capacitance }
    if {$check ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      dict set found $check [list $pin $limit $value $slack]
      set check ""
    }
  }
  return $found
}

# timing nets by database net
set timing_net [dict create]
foreach net [get_nets *] {
  dict set timing_net [[sta::sta_to_db_net $net] getId] $net
}

# Find every signal net with pins on both sides of a row, within the row's width.
set crossing {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  incr signal_nets
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend points $iterm $x $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend points $bterm $x $y }
  }
  if {[llength $points] < 6} { continue }
  set xs [lmap {term x y} $points { set x }]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set driver [driver_of $net]
  set crossed {}
  set far {}
  dict for {row box} $rows {
    lassign $box x0 y0 x1 y1
    if {$right <= $x0 || $left >= $x1} { continue }
    set middle [expr {($y0 + $y1) / 2.0}]
    set north {}
    set south {}
    foreach {term x y} $points {
      if {$y > $middle} { lappend north $term } else { lappend south $term }
    }
    if {![llength $north] || ![llength $south]} { continue }
    lappend crossed $row
    set across [expr {$driver in $north ? $south : $north}]
    foreach term $across {
      if {$term ne $driver && $term ni $far} { lappend far $term }
    }
  }
  if {[llength $crossed]} { lappend crossing [list $net $crossed $far] }
}
puts "report_strips: [llength $crossing] of $signal_nets signal nets cross a row"

# Measure each crossing net and add it to its class.
set classes [dict create]
set unconstrained 1e20
foreach entry $crossing {
  lassign $entry net crossed far
  set sta_net [dict get $timing_net [$net getId]]
  set driver_pin ""
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    if {[get_property $pin direction] eq "output"} { set driver_pin $pin }
  }
  set is_clock [expr {$driver_pin ne "" && [llength [get_property $driver_pin clocks]] > 0}]
  set chain [drivers_back $net]
  set class [classify $chain $far $is_clock]
  set slack $unconstrained
  if {$driver_pin ne ""} {
    set value [get_property $driver_pin slack_max]
    if {[string is double -strict $value] && abs($value) < $unconstrained} { set slack $value }
  }
  set driver [driver_of $net]
  set cell [expr {$driver eq "" || [is_port $driver] ? "port" : [[[$driver getInst] getMaster] getName]}]
  set checks [limit_checks $sta_net]
  set name [string map {\\ ""} [$net getName]]
  set root [lindex $chain end]
  set family [expr {$root eq "" ? "undriven" : [pin_name $root]}]
  regsub {\$.*$} $family {} family
  regsub {(\[[0-9]+\])?(/[A-Z0-9_]+)?$} $family {} family
  regsub {/_[0-9]+_$} $family {/logic} family
  dict lappend classes $class [list $name $crossed $slack [regsub {^sg13g2_} $cell {}] [dict get $checks slew] \
    [dict get $checks capacitance] $family]
}

# Write one line for each crossing net when a list is asked for.
if {[info exists ::env(NET_LIST)] && $::env(NET_LIST) ne ""} {
  set out [open $::env(NET_LIST) w]
  puts $out [join {class net rows slack driver slew_pin slew_limit slew slew_slack cap_pin cap_limit cap cap_slack source} \t]
  dict for {class entries} $classes {
    foreach entry $entries {
      lassign $entry name crossed slack cell slew capacitance family
      set slew [expr {$slew eq "" ? {- - - -} : $slew}]
      set capacitance [expr {$capacitance eq "" ? {- - - -} : $capacitance}]
      puts $out [join [list $class $name [join $crossed ,] [expr {$slack < $unconstrained ? $slack : "none"}] $cell \
        {*}$slew {*}$capacitance $family] \t]
    }
  }
  close $out
  puts "report_strips: wrote $::env(NET_LIST)"
}

# Return the entry of a list with the least value at an index, skipping empty values.
proc worst_of {entries index} {
  set best {}
  foreach entry $entries {
    set value [lindex $entry $index]
    if {$value eq ""} { continue }
    if {$best eq "" || [lindex $value 3] < [lindex $best 3]} { set best $value }
  }
  return $best
}

# report each class
set order {"edge points" "rho buses" "peak reduction" "scan chains" "scan enable" test_mode resets clock}
set others [lsort [lmap class [dict keys $classes] { expr {$class in $order ? [continue] : $class} }]]
puts ""
puts [format "%-28s %5s %5s %5s %5s %9s %13s %13s %7s  %s" class nets mag upper lower "slack ns" "slew/limit ns" "cap/limit fF" misses drivers]
foreach class [concat $order $others] {
  set entries [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set counts [dict create magnitude 0 upper 0 lower 0]
  set drivers [dict create]
  set slack $unconstrained
  set misses [dict create slew 0 capacitance 0]
  foreach entry $entries {
    lassign $entry name crossed value cell slew capacitance
    foreach row $crossed { dict incr counts $row }
    dict incr drivers $cell
    if {$value < $slack} { set slack $value }
    if {$slew ne "" && [lindex $slew 3] < 0} { dict incr misses slew }
    if {$capacitance ne "" && [lindex $capacitance 3] < 0} { dict incr misses capacitance }
  }
  set slew [worst_of $entries 4]
  set capacitance [worst_of $entries 5]
  set used [lsort -stride 2 -index 1 -integer -decreasing [dict get $drivers]]
  puts [format "%-28s %5d %5d %5d %5d %9s %13s %13s %7s  %s" $class [llength $entries] {*}[dict values $counts] \
    [expr {$slack < $unconstrained ? [format %.3f $slack] : "none"}] \
    [expr {$slew eq "" ? "-" : "[lindex $slew 2]/[lindex $slew 1]"}] \
    [expr {$capacitance eq "" ? "-" : "[format %.0f [lindex $capacitance 2]]/[format %.0f [lindex $capacitance 1]]"}] \
    [join [dict values $misses] /] [join [lmap {cell count} $used { expr {"$cell $count"} }] ", "]]
}

# count the limit misses over every class
set slew_misses 0
set capacitance_misses 0
dict for {class entries} $classes {
  foreach entry $entries {
    if {[lindex $entry 4] ne "" && [lindex $entry 4 3] < 0} { incr slew_misses }
    if {[lindex $entry 5] ne "" && [lindex $entry 5 3] < 0} { incr capacitance_misses }
  }
}
puts ""
puts "report_strips: of [llength $crossing] crossing nets, $slew_misses miss the slew limit and $capacitance_misses the capacitance limit"

# worst net and main sources of each class
puts ""
foreach class [concat $order $others] {
  if {![dict exists $classes $class]} { continue }
  set entries [lsort -real -index 2 [dict get $classes $class]]
  set families [dict create]
  foreach entry $entries { dict incr families [lindex $entry 6] }
  set families [lrange [lsort -stride 2 -index 1 -integer -decreasing $families] 0 9]
  puts "report_strips: $class sources [join [lmap {family count} $families { expr {"$family $count"} }] ", "]"
  set entry [lindex $entries 0]
  if {[lindex $entry 2] < $unconstrained} {
    puts [format "report_strips: %s worst slack %.3f ns on %s (%s, crosses %s)" $class [lindex $entry 2] [lindex $entry 0] \
      [lindex $entry 3] [join [lindex $entry 1] ", "]]
  }
  foreach {index check} {4 slew 5 capacitance} {
    set worst [worst_of $entries $index]
    if {$worst ne "" && [lindex $worst 3] < 0} {
      puts "report_strips: $class worst $check [lindex $worst 2] against [lindex $worst 1] at [lindex $worst 0]"
    }
  }
}
