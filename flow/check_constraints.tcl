# Constraint checks of one mode on the placed design

set mode $::env(MODE)
puts "check_constraints: mode $mode on $::env(PLACED_ODB)"

source flow/slow_corner.tcl
read_db $::env(PLACED_ODB)

# Make every object query that finds nothing an error, so that a constraint which matches nothing
# stops the flow instead of vanishing with a warning.
foreach command {get_cells get_clocks get_lib_cells get_nets get_pins get_ports} {
  rename ::$command ::matching_$command
  proc ::$command {args} "
    set found \[::matching_$command {*}\$args\]
    if {!\[llength \$found\]} { error \"$command \$args matches nothing\" }
    return \$found
  "
}
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$mode.sdc"}]
puts "check_constraints: reading $sdc"
read_sdc $sdc

# Return true for a scan input or enable that nothing drives until the chains are stitched.
proc unstitched {name} {
  if {![regexp {/(SCD|SCE)$} $name]} { return 0 }
  return [expr {[[get_pins $name] net] eq "NULL"}]
}

# Every endpoint and port constrained, every register clocked, no loop. The ports that carry a
# generated clock need no output delay, and scan pins wait for the chains.
set sources {}
foreach clock [get_clocks *] {
  foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] }
}
set problems 0
foreach {kind flags} {
  "inputs without input delay" {1 0 0 0 0 0 0}
  "outputs without output delay" {0 1 0 0 0 0 0}
  "registers without clock" {0 0 0 1 0 0 0}
  "unconstrained endpoints" {0 0 0 0 1 0 0}
  "combinational loops" {0 0 0 0 0 1 0}
  "generated clocks off their master" {0 0 0 0 0 0 1}
} {
  set found {}
  set waived 0
  set spares 0
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach item [lrange $finding 1 end] {
      set name $item
      if {$name in $sources || [unstitched $name]} {
        incr waived
        continue
      }
      # Spare flops keep their clock pin tied low until a metal fix uses them.
      if {[regexp {^spare_[a-z]+[0-9]*_dfrbp_1_[0-9]+/CLK$} $name]} {
        incr spares
        continue
      }
      lappend found $name
    }
  }
  if {$spares} { puts "check_constraints: $mode: $spares $kind are spare flops" }
  if {[llength $found]} {
    puts "check_constraints: $mode: [llength $found] $kind: [lrange $found 0 9]"
    incr problems
  }
  if {$waived} { puts "check_constraints: $mode: $waived $kind left for the scan chains or clock ports" }
}

# One clock at each register clock pin under this mode's case analysis. The timer's own check of this
# ignores the clock muxes' select.
set several {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 1} { lappend several [get_full_name $pin] }
}
if {[llength $several]} {
  puts "check_constraints: $mode: [llength $several] register clock pins on several clocks: [lrange $several 0 9]"
  incr problems
}

if {$problems} { utl::error FLW 40 "constraints of mode $mode leave $problems kinds of findings" }
puts "check_constraints: mode $mode is clean"
