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
# fast one, so each corner's SPEF is written here with the same factors.
if {$step eq "extract"} {
  read_db $::env(ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(ECO_SPEF_STEM)_$corner.spef
    puts "eco: wrote $::env(ECO_SPEF_STEM)_$corner.spef after [elapsed]"
  }
  exit
}

# Route the changed nets
# Every net that repair changed lost its wire there, so the router takes up only those nets and the
# places where they meet the old wires.
if {$step eq "route"} {
  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]
  set_routing

  # Put diodes on the global routes first
  # Each antenna round after detailed routing costs another pass of the router over the whole die,
  # while the global routes of the changed nets show most of the misses already.
  # The repair draws wires from the global routes of unrouted nets and leaves them in the database.
  # Those wires are taken up again, or the router starts from them and spends its passes on their
  # spacing errors.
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
  set markers 0
  if {[file exists $::env(ECO_DIR)/route_drc.rpt]} {
    set channel [open $::env(ECO_DIR)/route_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "eco: $markers router violations"

  # Put the fill cells back and connect every new cell to the grid
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose

  # Count the changes against the routed database
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(ECO_ROUTED_ODB)
  set masters [dict create]
  foreach inst [[[$routed getChip] getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    if {![dict exists $masters [$inst getName]]} {
      incr added
      dict incr new_masters $master
    } elseif {[dict get $masters [$inst getName]] ne $master} {
      incr resized
    }
  }
  puts "eco: against the routed database $added cells added, $resized resized"
  if {$added > 0} { puts "eco: added [lsort -stride 2 -index 0 $new_masters]" }

  # Add the metal fill that the flow's finish would have added
  if {$::env(ECO_METAL_FILL)} {
    density_fill -rules $::env(ECO_FILL_CONFIG)
  }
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

# Estimate changed nets from their global routes
# Repair sees the nets that it leaves alone through the SPEF and the nets that it changes through their
# global routes. Extraction gives the long nets more capacitance than the estimate, so the estimate is
# scaled up by ECO_WIRE_CAP_SCALE. The estimator holds its values per metre in ohms and farads, while
# set_layer_rc takes kohm and pF per micron.
if {$step eq "repair"} {
  set_routing
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set resistance [expr {[est::layer_resistance $tech_layer [sta::cmd_scene]] * 1e-9}]
    set capacitance [expr {[est::layer_capacitance $tech_layer [sta::cmd_scene]] * 1e6 * $::env(ECO_WIRE_CAP_SCALE)}]
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  estimate_parasitics -global_routing
}
# Read the extraction
# A net that an earlier mode changed keeps its old SPEF, whose pins on other nets are reported one by
# one, so those warnings are left out.
suppress_message STA 1651
read_spef $::env(ECO_SPEF)

# Estimate again the nets that an earlier mode changed, whose SPEF is stale
set stale 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} { continue }
  est::estimate_parasitic_net $sta_net
  incr stale
}
if {$stale > 0} { puts "eco: $stale nets without wires estimated from their global routes" }

proc report_figures {label file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set counts {slew 0 capacitance 0 fanout 0}
  set check ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    regexp {^max (slew|capacitance|fanout)$} $line -> check
    if {[string match "*(VIOLATED)" $line]} { dict incr counts $check }
  }
  close $channel
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  puts [format "eco: %-6s %-8s %-5s setup %8s tns %8s hold %8s slew %3d cap %3d fanout %3d" $label \
    $::mode $::corner $setup $tns $hold {*}[dict values $counts]]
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

report_figures before $::env(ECO_DIR)/checks_${mode}_before.rpt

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
# Repair legalizes as it buffers, and without the lock it moves diodes and tie cells beside the macros,
# whose nets would then need routing and antenna checks again.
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

global_route -start_incremental

# Repair at the slow corner, or hold at the fast one
if {$::env(ECO_REPAIR) eq "setup"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  # Repair hold in the same session. A later hold round on the rerouted database stops with EST-0104
  # (inconsistent parasitics state) in repair_timing.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
report_figures repair $::env(ECO_DIR)/checks_${mode}_repair.rpt
puts "eco: $mode repaired after [elapsed]"

# Legalize only the new and resized cells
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

# Find what repair added, resized or moved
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
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion_$mode.rpt
write_db $::env(ECO_OUTPUT)
puts "eco: wrote $::env(ECO_OUTPUT) after [elapsed]"
