# Routing layer check

# Signal and clock routing stays on Metal1 to Metal5, the specification's signal layers. The grid
# alone may use the two top metals.
set lowest_name Metal1
set highest_name Metal5

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "check_route_layers: FAILED, $::failures findings"
    exit 1
  }
  puts "check_route_layers: PASSED"
}

set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : ""}]
if {$database eq "" || ![file exists $database]} {
  fail "no database '$database' (FINAL_ODB)"
  finish
}
puts "check_route_layers: $database"
read_db $database
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_route_layers: applying $::env(CASE)"
  source $::env(CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set lowest [[$tech findLayer $lowest_name] getNumber]
set highest [[$tech findLayer $highest_name] getNumber]
puts "check_route_layers: signal layers $lowest_name to $highest_name"

proc allowed {layer} {
  set number [$layer getNumber]
  expr {$number >= $::lowest && $number <= $::highest}
}

proc location {point} {
  if {[llength $point] != 2} { return "(no point)" }
  lassign $point x y
  format "(%.3f, %.3f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Return {cut bottom top} layers of a tech or block via.
set via_layers [dict create]
proc via_layers {via} {
  if {![dict exists $::via_layers $via]} {
    set cut ""
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} { set cut [$box getTechLayer] }
    }
    dict set ::via_layers $via [list $cut [$via getBottomLayer] [$via getTopLayer]]
  }
  return [dict get $::via_layers $via]
}

set segments [dict create]
set vias [dict create]
set patches [dict create]
set special [dict create]
set outside {}
set outside_nets {}

proc outside {net what} {
  lappend ::outside "[string map {\\ ""} [$net getName]] $what"
  if {$net ni $::outside_nets} { lappend ::outside_nets $net }
}

# Walk the routed wires and special wires of every net that is no supply.
set checked 0
set clock_nets 0
set routed 0
set unrouted {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  incr checked
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
  set wire [$net getWire]
  if {$wire eq "NULL" && ![llength [$net getSWires]]} {
    lappend unrouted [string map {\\ ""} [$net getName]]
    continue
  }
  incr routed
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch $opcode \
        $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
          set previous ""
        } $::odb::dbWireDecoder_JUNCTION {
          set previous [lrange [$decoder getPoint] 0 1]
        } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {$previous ne ""} {
            set layer [$decoder getLayer]
            dict incr segments [$layer getName]
            if {![allowed $layer]} { outside $net "wire on [$layer getName] at [location $point]" }
          }
          set previous $point
        } $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
          set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign [via_layers $via] cut bottom top
          dict incr vias [expr {$cut eq "" ? [$via getName] : [$cut getName]}]
          if {![allowed $bottom] || ![allowed $top]} {
            outside $net "via [$via getName] from [$bottom getName] to [$top getName] at [location $previous]"
          }
        } $::odb::dbWireDecoder_RECT {
          set layer [$decoder getLayer]
          dict incr patches [$layer getName]
          if {![allowed $layer]} { outside $net "patch on [$layer getName] near [location $previous]" }
        }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [via_layers $via] cut bottom top
        dict incr special "via [$via getName]"
        if {![allowed $bottom] || ![allowed $top]} { outside $net "special via [$via getName] at [location [$box getViaXY]]" }
      } else {
        set layer [$box getTechLayer]
        dict incr special [$layer getName]
        if {![allowed $layer]} { outside $net "special wire on [$layer getName] at [location [list [$box xMin] [$box yMin]]]" }
      }
    }
  }
}

# report what was walked
puts "check_route_layers: $checked signal and clock nets ($clock_nets clock), $routed routed, [llength $unrouted] with no wire"
if {[llength $unrouted]} {
  puts "     nets with no wire, first [lrange $unrouted 0 4]"
}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set counts {}
  foreach {kind table} [list segments $segments vias $vias patches $patches "special shapes" $special] {
    if {[dict exists $table $name]} { lappend counts "[dict get $table $name] $kind" }
  }
  if {[llength $counts]} { puts [format "     %-10s %s" $name [join $counts ", "]] }
}
dict for {name count} $special {
  if {[string match "via *" $name]} { puts [format "     %-10s %d special vias" [lindex $name 1] $count] }
}

# judge
if {!$routed} {
  fail "no signal net of $database carries a routed wire"
} elseif {[llength $outside]} {
  fail "[llength $outside] shapes of [llength $outside_nets] nets outside $lowest_name to $highest_name, first [lindex $outside 0]"
  foreach shape [lrange $outside 1 9] { puts "     $shape" }
} else {
  puts "ok   every wire, via and patch of $routed routed nets lies on $lowest_name to $highest_name"
}

finish
