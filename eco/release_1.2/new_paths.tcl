# Timing of the paths that release 1.2 adds

set mode $::env(MODE)
set corner $::env(CORNER)
set step report
source flow/corner_views.tcl
read_db $::env(ECO1_ODB)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO1_SPEF)

# Name each new path by its end or start
# The three FLAT_FAULT registers are found by their output nets, the new gates by the nets they drive.
set groups {}
foreach register {stage_flat_fault_q active_flat_fault_q closed_flat_fault} {
  set net [get_nets u_core/u_config/$register]
  set flop [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[llength $flop] != 1} { error "eco1: no single register drives u_core/u_config/$register" }
  set name [get_full_name $flop]
  lappend groups "into $register" [list -to [get_pins $name/D]]
  lappend groups "from $register" [list -from [get_pins $name/CLK]]
}
lappend groups "through send_fault_next" [list -through [get_nets u_core/u_tx_link/send_fault_next]]
lappend groups "through idcode_version_next\[28\]" [list -through [get_nets {u_core/u_tap/idcode_version_next[28]}]]
lappend groups "through idcode_version_next\[29\]" [list -through [get_nets {u_core/u_tap/idcode_version_next[29]}]]

# Report the worst setup and hold slack of each group
# A group without a path fails, because each new pin must lie on a timed path.
set report [open $::env(ECO1_REPORT) w]
set missing 0
foreach {label selection} $groups {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks none
      incr missing
    } else {
      lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
  set line [format "%-34s %-8s %-5s setup %8s hold %8s" $label $mode $corner {*}$slacks]
  puts "eco1: $line"
  puts $report $line
}
close $report

# Append the paths in full
foreach {label selection} $groups {
  foreach delay {max min} {
    report_checks {*}$selection -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
      >> $::env(ECO1_REPORT)
  }
}
if {$missing > 0} { error "eco1: $missing path groups without a timed path" }
