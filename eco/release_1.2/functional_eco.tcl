# Release 1.2 functional ECO from spare cells

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

read_db $::env(ECO1_INPUT)
set block [ord::get_db_block]
puts "eco1: read $::env(ECO1_INPUT)"

# Database queries
# Names from escaped Verilog identifiers keep their brackets escaped in the database.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { error "eco1: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco1: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1: [$inst getName]/$pin is on no net" }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco1: net [$net getName] has no driving cell"
}

proc expect_master {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    error "eco1: [$inst getName] is [[$inst getMaster] getName], not $master"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the flop that drives a register's output net
proc register {net_name} {
  set inst [driver [find_net $net_name]]
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    error "eco1: $net_name is driven by [[$inst getMaster] getName], not a scan flop"
  }
  return $inst
}

# Find a signal and every copy that buffers make of it
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
    lappend copies {*}[buffered_copies [pin_net $inst X]]
  }
  return $copies
}

# Pick the net of a list whose nearest pin lies closest to a point, among those that can take one more
# load within the library's fanout limit of eight
proc nearest_net {nets point} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    if {[$net getITermCount] - 1 >= 8} { continue }
    foreach iterm [$net getITerms] {
      set gap [distance [centre [$iterm getInst]] $point]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}

# Record the release 1.1 pins of every net
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
set cells_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the release 1.1 logic that the revision joins
# Configuration: the write decode of CONTROL is the select of WINDOW_ENABLE's hold term, active low.
set enable_flop [find_inst {u_core/u_config/stage_window_enable$_DFFE_PN1P_}]
set enable_term [expect_master [driver [pin_net $enable_flop D]] sg13g2_a21oi_1]
set control_write_n [pin_net $enable_term A2]
set filter_stage [register u_core/u_config/stage_filter_reset_q]
set cone [list [pin_net $filter_stage D]]
for {set level 0} {$level < 2} {incr level} {
  foreach net $cone {
    foreach iterm [[driver $net] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend cone [$iterm getNet] }
    }
  }
  set cone [lsort -unique $cone]
}
if {[lsearch $cone $control_write_n] < 0} {
  error "eco1: [$control_write_n getName] does not reach the FILTER_RESET staging register"
}
set config_data_2 [find_net {u_core/config_data[2]}]
set window_open [find_net u_core/window_open]
set window_close [find_net u_core/window_close]
set filter_active [register u_core/u_config/active_filter_reset_q]
set filter_closed [register u_core/closed_filter_reset]
puts "eco1: CONTROL write decode [$control_write_n getName], active low"

# Transmit link: the byte 0 line term reaches send_fault_q through one inverter.
set fault_flop [register u_core/u_tx_link/send_fault_q]
set fault_input [expect_master [driver [pin_net $fault_flop D]] sg13g2_o21ai_1]
set line_inverter [expect_master [driver [pin_net $fault_input A2]] sg13g2_inv_1]
set line_term [pin_net $line_inverter A]
set line_nand [expect_master [driver $line_term] sg13g2_nand2_1]
set found_pins [lsort [list [[pin_net $line_nand A] getName] [[pin_net $line_nand B] getName]]]
if {$found_pins ne [lsort [list [db_name {u_core/u_tx_link/packet_q[64]}] [db_name {u_core/u_tx_link/packet_q[65]}]]]} {
  error "eco1: [$line_nand getName] takes $found_pins, not packet_q\[64\] and packet_q\[65\]"
}
set flat_cross [find_net {u_core/u_tx_link/packet_q[66]}]
set flat_along [find_net {u_core/u_tx_link/packet_q[67]}]
puts "eco1: line term [$line_term getName] through [$line_inverter getName] into [$fault_input getName]"

# TAP: the capture of dr_shift[28] holds the decode of instruction 0001 without instruction[2].
set shift_28 [register {u_core/u_tap/dr_shift[28]}]
set shift_29 [register {u_core/u_tap/dr_shift[29]}]
set next_28 [pin_net $shift_28 D]
set next_29 [pin_net $shift_29 D]
set capture_term [expect_master [driver $next_28] sg13g2_a22oi_1]
set capture_status [expect_master [driver [pin_net $capture_term B2]] sg13g2_o21ai_1]
set capture_select [expect_master [driver [pin_net $capture_status B1]] sg13g2_nor2_2]
set instruction_decode_n [pin_net $capture_select B]
expect_master [driver $instruction_decode_n] sg13g2_nand2_2
set instruction_2 [find_net {u_core/u_tap/instruction[2]}]
set capture_dr [find_net {u_core/u_tap/state[7]}]
set capture_dr_n ""
foreach iterm [$capture_dr getITerms] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} { set capture_dr_n [pin_net [$iterm getInst] Y] }
}
if {$capture_dr_n eq ""} { error "eco1: no inverter takes [$capture_dr getName]" }
puts "eco1: instruction decode [$instruction_decode_n getName], Capture-DR [$capture_dr getName], inverted [$capture_dr_n getName]"

proc fill_box {fill} {
  set box [$fill getRect]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Take out the fill of the routing layers and start the global route
# The detailed router does not see dbFill shapes, so the Metal1 to Metal5 fill comes out before any
# wire is drawn and goes in again at the end. The global router follows the netlist edits only once it
# has started, so it starts before the first edit.
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$::env(ECO1_STEP) eq "route"} {
  set removed 0
  set fill_before [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {[lsearch $routing_layers $layer] >= 0} {
      dict set fill_before [list $layer {*}[fill_box $fill]] 1
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  puts "eco1: $removed fill shapes taken out of Metal1 to Metal5"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -start_incremental
  puts "eco1: global route started after [elapsed]"
}

# Find the spare islands and their free cells
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]*)_(.*)_[0-9]+$} [$inst getName] -> island cell]} { continue }
  dict lappend islands $island [list $cell $inst]
}
puts "eco1: [dict size $islands] spare islands"

proc island_centre {island} {
  set x 0.0
  set y 0.0
  set cells [dict get $::islands $island]
  foreach entry $cells {
    lassign [centre [lindex $entry 1]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# Take the island nearest a point that still holds the cells asked for
set used {}
proc take_spares {label point cells} {
  set order {}
  foreach island [dict keys $::islands] {
    lappend order [list [distance [island_centre $island] $point] $island]
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry gap island
    set taken {}
    set free [dict get $::islands $island]
    foreach cell $cells {
      set index [lsearch -index 0 $free $cell]
      if {$index < 0} { break }
      lappend taken [lindex $free $index 1]
      set free [lreplace $free $index $index]
    }
    if {[llength $taken] < [llength $cells]} { continue }
    dict set ::islands $island $free
    foreach inst $taken {
      lappend ::used [list $label $island [$inst getName] [[$inst getMaster] getName]]
    }
    puts [format "eco1: %s from island %s, %.0f um from its logic" $label $island $gap]
    return $taken
  }
  error "eco1: no island holds $cells for $label"
}

# Find the point between the pins that a group joins
proc midpoint {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Rewire one pin, lifting it off its old net
set changed [dict create]
# The spare gates and their tie nets are dont-touch, so that repair leaves them alone. The flag is
# lifted for the edit and kept on the tie nets that still hold other spares.
proc join_pin {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set ::changed [$old getName] 1
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::changed [$net getName] 1
}

proc new_net {name} {
  if {[$::block findNet [db_name $name]] ne "NULL"} { error "eco1: net $name exists already" }
  return [odb::dbNet_create $::block [db_name $name]]
}

# Follow a clock net up through the tree's buffers to the net that the tree was built on
proc clock_root {net} {
  while {1} {
    set inst [driver $net]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$net getName] }
    set net [pin_net $inst A]
  }
}

# Join a spare flop to the clock leaf and reset branch of its neighbours
# The leaf is the nearest one of the tree that clocks the reference register, among those with fewer
# than eight sinks, the tree's fanout limit. The reset branch is the nearest one that resets a
# configuration register.
proc clock_and_reset {flop reference} {
  set point [centre $flop]
  set reference_clock [[pin_net $reference CLK] getName]
  if {![regexp {^clknet_leaf_[0-9]+_(.*)$} $reference_clock -> tree]} {
    error "eco1: $reference_clock is not a clock leaf"
  }
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_$tree [$net getName]]} { continue }
    if {[$net getITermCount] - 1 >= 8} { continue }
    lappend leaves [list [distance [centre [driver $net]] $point] $net]
  }
  lassign [lindex [lsort -real -index 0 $leaves] 0] gap leaf
  if {[clock_root $leaf] ne [clock_root [pin_net $reference CLK]]} {
    error "eco1: [$leaf getName] and the clock of [$reference getName] come from different roots"
  }
  join_pin $flop CLK $leaf
  set branches {}
  foreach inst [$::block getInsts] {
    if {![string match u_core/u_config/* [$inst getName]]} { continue }
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { continue }
    lappend branches [pin_net $inst RESET_B]
  }
  set branch [nearest_net [lsort -unique $branches] $point]
  join_pin $flop RESET_B $branch
  puts [format "eco1: %s clock %s (%.0f um to its buffer) from %s, reset %s" [$flop getName] [$leaf getName] $gap \
    [clock_root $leaf] [$branch getName]]
}

# Build one FLAT_FAULT register with its hold mux
# The output net carries the register's name in the resynthesized RTL, which is the closed copy's port
# name for that copy, so that the equivalence check pairs the two by name.
proc flat_fault_register {label register select select_polarity data reference neighbours} {
  lassign [take_spares $label [midpoint $neighbours] {dfrbp_1 mux2_1}] flop mux
  set output [new_net u_core/u_config/$register]
  set next [new_net u_core/u_config/${label}_next]
  join_pin $flop Q $output
  join_pin $flop D $next
  join_pin $mux X $next
  join_pin $mux S $select
  if {$select_polarity eq "high"} {
    join_pin $mux A0 $output
    join_pin $mux A1 $data
  } else {
    join_pin $mux A0 $data
    join_pin $mux A1 $output
  }
  clock_and_reset $flop $reference
  puts "eco1: [$flop getName] selected by [$select getName], loads [$data getName]"
  return [list $flop $output]
}

# Build the three FLAT_FAULT registers
set stage_point [midpoint [list $filter_stage [driver $control_write_n]]]
set data [nearest_net [buffered_copies $config_data_2] $stage_point]
lassign [flat_fault_register stage_flat_fault stage_flat_fault_q $control_write_n low $data $filter_stage \
  [list $filter_stage [driver $control_write_n]]] stage_flop stage_q

set select [nearest_net [buffered_copies $window_open] [centre $filter_active]]
lassign [flat_fault_register active_flat_fault active_flat_fault_q $select high $stage_q $filter_active \
  [list $filter_active $stage_flop]] active_flop active_q

set select [nearest_net [buffered_copies $window_close] [centre $filter_closed]]
lassign [flat_fault_register closed_flat_fault closed_flat_fault $select high $active_q $filter_closed \
  [list $filter_closed $active_flop]] closed_flop closed_q

# Add the flat term to the line term of send_fault_q
# fault = closed & (flat_cross | flat_along) & ~test_mode | ~(found_cross & found_along), inverted by
# the inverter that carried the line term alone. test_mode holds the flat term off in scan, where the
# FLAT_FAULT registers are clocked but not reset, so that send_fault_q captures as in release 1.1.
set fault_point [midpoint [list $line_nand $line_inverter]]
set test_mode [nearest_net [buffered_copies [find_net u_core/test_mode]] $fault_point]
lassign [take_spares flat_fault_term $fault_point {nor2_1 nor2_1 a21o_1}] flat_nor enable_nor fault_gate
set flat_n [new_net u_core/u_tx_link/flat_peak_n]
set flat [new_net u_core/u_tx_link/flat_peak_enabled]
set fault [new_net u_core/u_tx_link/send_fault_next]
join_pin $flat_nor A $flat_cross
join_pin $flat_nor B $flat_along
join_pin $flat_nor Y $flat_n
join_pin $enable_nor A $flat_n
join_pin $enable_nor B $test_mode
join_pin $enable_nor Y $flat
join_pin $fault_gate A1 $closed_q
join_pin $fault_gate A2 $flat
join_pin $fault_gate B1 $line_term
join_pin $fault_gate X $fault
join_pin $line_inverter A $fault
puts "eco1: test_mode taken from [$test_mode getName]"

# Load VERSION 0x2 in Capture-DR of IDCODE
# Synthesis folded the IDCODE constant into each dr_shift input, so bits 28 and 29 are overridden at
# their registers only while IDCODE is captured, and every other instruction captures as before.
# Capture-DR enters through its inverter, whose fanout leaves room for one more load.
set idcode_point [midpoint [list $shift_28 $shift_29 [driver $instruction_decode_n]]]
set capture_dr_n [nearest_net [buffered_copies $capture_dr_n] $idcode_point]
lassign [take_spares idcode_version $idcode_point {nor2_1 inv_1 nor2_1 a21o_1 mux2_1 tiehi}] \
  select_nor select_inverter capture_nor set_gate clear_mux tie_high
set idcode_selected [new_net u_core/u_tap/idcode_selected]
set idcode_selected_n [new_net u_core/u_tap/idcode_selected_n]
set idcode_capture [new_net u_core/u_tap/idcode_capture]
set tie_one [new_net u_core/u_tap/idcode_tie_high]
set version_28 [new_net u_core/u_tap/idcode_version_next\[28\]]
set version_29 [new_net u_core/u_tap/idcode_version_next\[29\]]
join_pin $select_nor A $instruction_decode_n
join_pin $select_nor B $instruction_2
join_pin $select_nor Y $idcode_selected
join_pin $select_inverter A $idcode_selected
join_pin $select_inverter Y $idcode_selected_n
join_pin $capture_nor A $idcode_selected_n
join_pin $capture_nor B $capture_dr_n
join_pin $capture_nor Y $idcode_capture
join_pin $tie_high L_HI $tie_one
join_pin $set_gate A1 $idcode_capture
join_pin $set_gate A2 $tie_one
join_pin $set_gate B1 $next_29
join_pin $set_gate X $version_29
join_pin $shift_29 D $version_29
join_pin $clear_mux A0 $next_28
join_pin $clear_mux S $idcode_capture
join_pin $clear_mux X $version_28
join_pin $shift_28 D $version_28
puts "eco1: Capture-DR taken inverted from [$capture_dr_n getName]"

# List the spares used and the nets changed
puts "eco1: [llength $used] spare cells used"
foreach entry $used {
  puts [format "eco1: spare %-18s %-8s %-28s %s" {*}$entry]
}
set channel [open $::env(ECO1_DIR)/spares_used.csv w]
puts $channel "function,island,instance,cell"
foreach entry $used { puts $channel [join $entry ,] }
close $channel
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set changed $name 1 }
}
set channel [open $::env(ECO1_DIR)/nets_changed.txt w]
foreach name [lsort [dict keys $changed]] { puts $channel $name }
close $channel
puts "eco1: [dict size $changed] nets changed after [elapsed]"
set crowded {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getITermCount] - 1 > 8} { lappend crowded "$name [expr {[$net getITermCount] - 1}]" }
}
if {[llength $crowded] > 0} { error "eco1: nets over the fanout limit of eight: $crowded" }
if {[dict size $changed] > $::env(ECO1_PLANNED_NETS)} {
  error "eco1: [dict size $changed] nets changed, more than the $::env(ECO1_PLANNED_NETS) of the plan"
}
if {$::env(ECO1_STEP) eq "plan"} { exit }

# Route the changed nets globally, then in detail
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $::env(ECO1_DIR)/congestion.rpt
puts "eco1: global route ended after [elapsed]"
set route_args [list -output_drc $::env(ECO1_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
puts "eco1: routed after [elapsed]"

# Mend antenna misses with jumpers
# A diode would be a new cell, so only layer jumpers may mend a long new net.
set round 0
while {[check_antennas] > 0 && $round < $::env(ECO1_ANTENNA_ROUNDS)} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr round
  puts "eco1: antenna round $round routed after [elapsed]"
}
set antennas [check_antennas -report_file $::env(ECO1_DIR)/antennas.rpt]
puts "eco1: $antennas antenna violations"

# Stop on an unrouted net or a router marker
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
  lappend unwired [$net getName]
}
set channel [open $::env(ECO1_DIR)/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco1: [llength $unwired] nets unrouted, $markers router violations"
if {[llength $unwired] > 0 || $markers > 0 || $antennas > 0} {
  error "eco1: routing left [llength $unwired] nets unrouted ([lrange $unwired 0 4]), $markers markers, $antennas antenna violations"
}

# Fill the routing layers again
density_fill -rules $::env(ECO1_FILL_RULES)

# Compare the fill with release 1.1's, and measure how far each changed shape lies from a changed net
set fill_after [dict create]
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {[lsearch $routing_layers $layer] >= 0} { dict set fill_after [list $layer {*}[fill_box $fill]] 1 }
}
# The global router's guides give each changed net's route gcell by gcell.
set net_boxes {}
foreach name [dict keys $changed] {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    lappend net_boxes [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]
  }
}
if {[llength $net_boxes] == 0} { error "eco1: the changed nets have no global route guides" }
proc box_gap {shape} {
  lassign $shape layer x0 y0 x1 y1
  set best 1e12
  foreach {ll ur} $::net_boxes {
    set dx [expr {max(0, max([lindex $ll 0] - $x1, $x0 - [lindex $ur 0]))}]
    set dy [expr {max(0, max([lindex $ll 1] - $y1, $y0 - [lindex $ur 1]))}]
    set best [expr {min($best, max($dx, $dy))}]
  }
  return [expr {$best / 1000.0}]
}
set channel [open $::env(ECO1_DIR)/fill_changes.txt w]
set kept 0
set farthest 0.0
foreach {label from to} [list removed $fill_before $fill_after added $fill_after $fill_before] {
  set count 0
  foreach shape [dict keys $from] {
    if {[dict exists $to $shape]} { continue }
    incr count
    set gap [box_gap $shape]
    set farthest [expr {max($farthest, $gap)}]
    puts $channel "$label $shape [format %.2f $gap]"
  }
  set fill_$label $count
}
foreach shape [dict keys $fill_before] {
  if {[dict exists $fill_after $shape]} { incr kept }
}
close $channel
puts [format "eco1: fill on Metal1 to Metal5: %d shapes kept, %d removed, %d added, each within %.1f um of a changed net's route" \
  $kept $fill_removed $fill_added $farthest]

# Count the cells added, removed, moved and resized since release 1.1
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
puts "eco1: since release 1.1 $added cells added, $removed removed, $moved moved, $resized resized"
if {$added + $removed + $moved + $resized > 0} { error "eco1: the ECO changed the placement" }

write_db $::env(ECO1_OUTPUT)
puts "eco1: wrote $::env(ECO1_OUTPUT) after [elapsed]"
