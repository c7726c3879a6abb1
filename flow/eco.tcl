# ECO on the routed database

set step $::env(ECO_STEP)
set started [clock seconds]
puts "eco: $step on $::env(ECO_ODB)"

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Route on the flow's layers, with the capacity that its global route leaves on each
proc set_routing {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Extract the routed wires
# Sign-off's own SPEF holds its capacitance in units of 1.12 pF at the slow corner and 0.88 pF at the
# fast one, so each corner's SPEF is written here with the same factors, times the fill's.
if {$step eq "extract"} {
  read_db $::env(ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set factor [expr {$factor * $::env(ECO_FILL_FACTOR)}]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(ECO_SPEF_STEM)_$corner.spef
    puts "eco: wrote $::env(ECO_SPEF_STEM)_$corner.spef after [elapsed]"
  }
  exit
}

# Add the metal fill that the flow's finish step would add
if {$step eq "fill"} {
  read_db $::env(ECO_ODB)
  if {$::env(ECO_METAL_FILL)} {
    density_fill -rules $::env(ECO_FILL_CONFIG)
  }
  write_db $::env(ECO_OUTPUT)
  puts "eco: wrote $::env(ECO_OUTPUT) after [elapsed]"
  exit
}

# Hold power recovery to the reports before it
# Recovery fails when a mode's worst setup or hold is negative at either corner, or when it has lost
# more than ECO_POWER_SLACK_LOSS below the smaller of its value before and the recovery's own margin
# (ECO_POWER_SETUP_MARGIN, ECO_POWER_HOLD_MARGIN), or when a count of slew, capacitance or fanout
# misses has grown. Slack above the margin is what recovery may spend. A report line that is missing
# or does not parse stops the comparison.
if {$step eq "compare"} {
  proc read_report {file} {
    set figures [dict create]
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      set pattern {^eco: \S+ +(\S+) +(slow|fast) +setup +(-?[0-9]+\.[0-9]+) tns +\S+ hold +(-?[0-9]+\.[0-9]+) slew +(\d+) cap +(\d+) fanout +(\d+) core slew +(\d+) core cap +(\d+)$}
      if {![regexp $pattern $line -> mode corner setup hold slew cap fanout core_slew core_cap]} {
        error "eco: unparsed line in $file: $line"
      }
      dict set figures $mode/$corner [list $setup $hold $slew $cap $fanout $core_slew $core_cap]
    }
    close $channel
    return $figures
  }
  set before [read_report $::env(ECO_BEFORE)]
  set after [read_report $::env(ECO_AFTER)]
  set loss $::env(ECO_POWER_SLACK_LOSS)
  set floors [dict create setup $::env(ECO_POWER_SETUP_MARGIN) hold $::env(ECO_POWER_HOLD_MARGIN)]
  foreach mode $::env(ECO_REPORT_MODES) {
    foreach corner {slow fast} {
      foreach table {before after} {
        if {![dict exists [set $table] $mode/$corner]} { error "eco: no figures $table recovery for $mode at the $corner corner" }
      }
      set row [format "%-8s %-5s" $mode $corner]
      foreach check {setup hold slew cap fanout "core slew" "core cap"} old [dict get $before $mode/$corner] new [dict get $after $mode/$corner] {
        if {$check in {setup hold}} {
          append row [format " %s %7s -> %7s" $check $old $new]
          set floor [expr {min($old, [dict get $floors $check]) - $loss}]
          if {$new < 0} {
            lappend problems "$mode $corner $check $new ns is negative"
          } elseif {$new < $floor} {
            lappend problems "$mode $corner $check fell from $old to $new ns, under [format %.3f $floor] ns"
          }
        } elseif {$new > $old} {
          lappend problems "$mode $corner $check misses grew from $old to $new"
        }
      }
      puts "eco: power check $row"
    }
  }
  if {[info exists problems]} {
    foreach problem $problems { puts "eco: FAIL power recovery, $problem" }
    exit 1
  }
  puts "eco: power recovery kept every mode at both corners"
  exit
}

# Route the changed nets
# Repair took up the wires of every net that it changed, so the router routes those nets and mends the
# old wires only where the new ones meet them.
if {$step eq "route"} {
  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]
  set_routing

  # Put diodes on the global routes first
  # Each antenna round after detailed routing costs the router another pass over the whole die, and
  # the global routes show most of the misses already. The repair leaves wires drawn from the global
  # routes on the nets that had none, and those are taken up again, or the router starts from them
  # and spends its passes on their spacing errors.
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend unrouted $net }
  }
  repair_antennas
  foreach net $unrouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: antennas repaired on the global routes of [llength $unrouted] nets after [elapsed]"

  set route_args [list -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  puts "eco: routed after [elapsed]"

  # Repair antennas on the rerouted nets
  set round 0
  while {[check_antennas] > 0 && $round < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
    puts "eco: antenna round $round routed after [elapsed]"
  }
  puts "eco: [check_antennas -report_file $::env(ECO_DIR)/antennas.rpt] antenna violations"

  # Stop on a net that the router left without wires
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
    lappend unwired [$net getName]
  }
  if {[llength $unwired] > 0} {
    error "eco: [llength $unwired] nets left unrouted, [lrange $unwired 0 4]"
  }

  # Count the router's markers
  set channel [open $::env(ECO_DIR)/route_drc.rpt]
  puts "eco: [regexp -all -line {^violation type:} [read $channel]] router violations"
  close $channel

  # Put the fill cells back and connect every new cell to the grid
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose

  # Count the cells added and resized since the flow's routed database
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(ECO_ROUTED_ODB)
  set masters [dict create]
  foreach inst [[[$routed getChip] getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set added [dict create]
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    if {![dict exists $masters [$inst getName]]} {
      dict incr added $master
    } elseif {[dict get $masters [$inst getName]] ne $master} {
      incr resized
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $added]]
  puts "eco: since the routed database $count cells added, $resized resized"
  puts "eco: added [lsort -stride 2 -index 0 $added]"

  write_db $::env(ECO_OUTPUT)
  puts "eco: wrote $::env(ECO_OUTPUT) after [elapsed]"
  exit
}

# Load one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/corner_views.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Prepare the database for repair
# Every edit here comes before the estimate. Taking out fill cells that are joined to the grid after
# the estimate leaves the estimator with changed supply nets, and repair then stops with EST-0104.
if {$step eq "repair"} {
  # Keep the pads, their bond-pad nets and the cells that the flow leaves out of repair
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![$net isSpecial]} { $net setDoNotTouch 1 }
  }

  # Take the fill cells out, so that new and resized cells find room
  remove_fillers

  # Record every cell and the pins of every net
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set pins [$net getName] [net_pins $net]
  }

  # Lock the diodes and tie cells
  # Repair legalizes as it buffers, and without the lock it moves the diodes and tie cells beside the
  # macros, whose nets would then need routing and antenna repair again.
  proc lock {inst} {
    $inst setPlacementStatus LOCKED
    lappend ::locked $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_tie* [$master getName]]} { lock $inst }
  }
}

# Scale the estimate of changed nets
# Repair sees the nets that it leaves alone through the SPEF and the nets that it changes through an
# estimate. Extraction gives the long nets more capacitance than the estimate from their global
# routes, so the estimate is scaled up by ECO_WIRE_CAP_SCALE, and by the fill's factor. The estimator holds its values per metre
# in ohms and farads, while set_layer_rc takes kohm and pF per micron.
if {$step eq "repair"} {
  set_routing
  # The second round and power recovery estimate from the placement, so nothing in their session has
  # loaded the global router. Repair then crashed in the router's record of changed nets (signal 11 in
  # GlobalRouter::addDirtyNet, from the first cell it resized), and the incremental route after repair
  # gave the new nets no guides, which the detailed router left unrouted (three outputs of new hold
  # cells on D22). A global route on the routed database loads the router and routes only the nets
  # without wires, those that an earlier mode of the round changed. The incremental route then starts
  # ahead of repair, so that the router records each net that repair creates.
  if {$::env(ECO_REPAIR) ne "setup"} {
    global_route
    global_route -start_incremental
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set resistance [expr {[est::layer_resistance $tech_layer [sta::cmd_scene]] * 1e-9}]
    set capacitance [expr {[est::layer_capacitance $tech_layer [sta::cmd_scene]] * 1e6 * $::env(ECO_WIRE_CAP_SCALE) \
      * $::env(ECO_FILL_FACTOR)}]
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# Estimate the nets, then read the extraction over them
# The second round works on a database that this ECO has routed, where the guides of some nets miss
# pins that the antenna repair moved, and repair stops on them (RSZ-0074). Its changes are few and
# local, so it estimates them from the placement. A net that an earlier mode changed still has its old
# SPEF, whose pins now on other nets are reported one by one, so those warnings are left out, and the
# net is estimated again.
proc read_parasitics {} {
  if {$::step eq "repair" && $::env(ECO_REPAIR) eq "setup"} {
    estimate_parasitics -global_routing
  } elseif {$::step eq "repair"} {
    estimate_parasitics -placement
  }
  suppress_message STA 1651
  read_spef $::env(ECO_SPEF)
  set stale 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} { continue }
    est::estimate_parasitic_net $sta_net
    incr stale
  }
  if {$stale > 0} { puts "eco: $stale nets without wires estimated again" }
}
read_parasitics

# Summarize the mode in one line
# The last two figures count the slew and capacitance misses on pins of the core, and the drivers of
# their nets go to ::core_drivers. The output pads face the board's 10 pF, which no repair can change.
proc report_figures {label file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set counts {slew 0 capacitance 0 fanout 0}
  set core {slew 0 capacitance 0}
  set ::core_drivers [dict create]
  set check ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    regexp {^max (slew|capacitance|fanout)$} $line -> check
    if {![string match "*(VIOLATED)" $line]} { continue }
    dict incr counts $check
    set pin [sta::find_pin [lindex $line 0]]
    if {$check eq "fanout" || $pin eq "NULL" || [$pin is_top_level_port]} { continue }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isPad]} { continue }
    dict incr core $check
    # A slew miss can lie on a load pin: its net's driver is the cell to upsize.
    set drivers [list $pin]
    if {![$pin is_driver]} {
      set drivers {}
      foreach other [get_pins -of_objects [$pin net]] {
        if {[$other is_driver]} { lappend drivers $other }
      }
    }
    foreach driver $drivers {
      dict set ::core_drivers [get_full_name $driver] $driver
    }
  }
  close $channel
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  puts [format "eco: %-6s %-8s %-5s setup %8s tns %8s hold %8s slew %3d cap %3d fanout %3d core slew %3d core cap %3d" \
    $label $::mode $::corner $setup $tns $hold {*}[dict values $counts] {*}[dict values $core]]
}

# Report the mode
if {$step eq "report"} {
  report_figures $::env(ECO_LABEL) $::env(ECO_REPORT)
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(ECO_REPORT)
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $::env(ECO_REPORT)
  exit
}

# Write the worst slack through every cell for power recovery
# Setup is read at the slow corner and hold at the fast one. For hold a cell also takes the slack of
# the drivers of its data inputs, because a smaller cell loads those nets less and so speeds up their
# other paths. A cell that drives part of a clock network is marked clock.
if {$step eq "slacks"} {
  set property [expr {$corner eq "fast" ? "slack_min" : "slack_max"}]
  set cell_slack [dict create]
  set db_names [dict create]
  set clock_cells [dict create]
  set net_slack [dict create]
  set data_inputs {}
  foreach pin [get_pins -hierarchical *] {
    if {![$pin is_leaf] || [$pin is_pwr_gnd]} { continue }
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack 1e9 }
    set cell [get_full_name [$pin instance]]
    if {![dict exists $cell_slack $cell]} {
      dict set cell_slack $cell $slack
      dict set db_names $cell [[sta::sta_to_db_inst [$pin instance]] getName]
    } elseif {$slack < [dict get $cell_slack $cell]} {
      dict set cell_slack $cell $slack
    }
    set net [$pin net]
    if {[$pin is_driver]} {
      if {[sta::is_clock $pin]} { dict set clock_cells $cell 1 }
      if {$net ne "NULL"} { dict set net_slack [get_full_name $net] $slack }
    } elseif {$corner eq "fast" && $net ne "NULL" && ![sta::is_clock $pin]} {
      lappend data_inputs $cell [get_full_name $net]
    }
  }
  foreach {cell net} $data_inputs {
    if {[dict exists $net_slack $net] && [dict get $net_slack $net] < [dict get $cell_slack $cell]} {
      dict set cell_slack $cell [dict get $net_slack $net]
    }
  }
  set channel [open $::env(ECO_SLACKS) w]
  dict for {cell slack} $cell_slack {
    set kind [expr {[dict exists $clock_cells $cell] ? "clock" : "data"}]
    if {$slack < 1e9} { set slack [format %.3f $slack] } else { set slack INF }
    puts $channel "[dict get $db_names $cell] $slack $kind"
  }
  close $channel
  puts "eco: $mode $corner [dict size $cell_slack] cells, [dict size $clock_cells] on clock nets, written to $::env(ECO_SLACKS)"
  exit
}

report_figures before $::env(ECO_DIR)/checks_${mode}_${corner}_before.rpt

# Repair the electrical limits in the first round
# The second round leaves repair_design out. It counts the diodes of the antenna repair as fanout and
# buffered three such nets of the test database, which cost 0.11 ns of setup.
if {$::env(ECO_REPAIR) eq "setup"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}

# Upsize the drivers of the core's nets that still miss their slew or capacitance limit
# repair_design judges each net from its own estimate, which stays under the limit on a few nets that
# the router lengthened. On D22 a sg13g2_buf_1 drove 0.08 pF over 210 um to an SRAM data pin, which
# saw 0.70 ns of slew against its 0.60 ns limit. Each such driver takes the next drive strength of its
# own cell.
report_figures design $::env(ECO_DIR)/checks_${mode}_${corner}_design.rpt
foreach pin [dict values $::core_drivers] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive]} { continue }
  foreach stronger {2 4 8 16} {
    if {$stronger <= $drive || [[ord::get_db] findMaster $stem$stronger] eq "NULL"} { continue }
    replace_cell [$pin instance] $stem$stronger
    puts "eco: [$inst getName] from $stem$drive to $stem$stronger"
    break
  }
}
# The estimator does not follow a cell swapped outside repair, and repair would stop with EST-0104.
if {[dict size $::core_drivers] > 0} { read_parasitics }

# Repair setup in the first round, and in the second the setup that the reroute lost, then hold
# A routed wire can come out longer than its estimate, as a 0.21 pF net behind a nor3_2 of the BIST
# compare did on D22 (-0.137 ns after the first round's reroute).
# The round against the extracted GDS fill (ECO_REPAIR fill, mk/fill_eco.mk) runs as the second round,
# on the SPEF of the first pass's database with that fill, and only sizes cells up. On a routed database
# repair reads each net's tree from the guides stored in it, which the first pass leaves short of some
# pins: on D23, the guides of net16742 reached 1 of its 5 loads, and repair stopped on it (RSZ-0074),
# with rebuffering left out too. Sizing up alone builds no tree.
set setup_args [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap]
if {$::env(ECO_REPAIR) eq "fill"} { lappend setup_args -skip_buffering -skip_buffer_removal -skip_gate_cloning }
if {$::env(ECO_REPAIR) eq "setup"} {
  repair_timing {*}$setup_args
} elseif {$::env(ECO_REPAIR) eq "power"} {
  source flow/recover_power.tcl
} else {
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing {*}$setup_args
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
report_figures repair $::env(ECO_DIR)/checks_${mode}_${corner}_repair.rpt
puts "eco: $mode repaired after [elapsed]"

# Legalize only the new and resized cells
# In the first round the incremental global route starts after repair, as in the flow's global route,
# because repair runs one of its own.
if {$::env(ECO_REPAIR) eq "setup"} { global_route -start_incremental }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} { continue }
  if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} { lock $inst }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets that repair changed
set added 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } else {
    lassign [dict get $cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
  }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $added)}]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} { dict set changed $name 1 }
}
puts "eco: $mode $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed] nets changed"

# Take up the wires of the changed nets and route them globally
# Each changed net is handed to the global router by name. The router follows only the moves of
# legalization, and a net that repair made under the placement estimate got no guide otherwise, which
# the detailed router then left unrouted without a warning.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_${mode}_$corner.rpt

# Stop on a changed net that got no guide, since the detailed router would leave it unrouted
set unguided {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} { lappend unguided $name }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] changed nets without a global route, [lrange $unguided 0 4]"
}
write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT) after [elapsed]"
