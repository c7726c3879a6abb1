# Global routing capacity and macro pin protection

# Reserve more of Metal2 and Metal3 than of the upper layers, because crowded lower layers slow
# detailed routing on this kit far more than the pin access they take away.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route the clock trees on Metal4 and Metal5
# On Metal2 and Metal3 a tree net that crosses a bank strip detours around it, and its resistance put
# up to 1.5 ns into single leaf buffers, which broke setup and hold at global route.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Leave the transmit outputs to the one-corner reports
# With both corners in one session, the forwarded clock's latency mixes them, so the transmit outputs
# show setup and hold misses of over 2 ns that neither corner has alone. Repair here would only pile
# delay cells onto them. The exception stays in the flow's own SDC from here on, which nothing else
# reads: every mode is timed from the committed constraints.
set_false_path -to [get_ports {tx_valid tx_mark tx_fault tx_data[*]}]

# Protect the SRAM pins with diodes
# A diode goes beside each macro input and beside each cell input on a net that a macro drives. The
# kit's antenna deck, made stricter as sign-off's notes describe, read ratios up to 425 on the macro
# inputs of the closure layout with these diodes removed, on BIST nets that run along the macro edge
# and reach their driver only on Metal4 or Metal5.
# The flow sources this hook inside a procedure, so the shared names are global.
set ::block [ord::get_db_block]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {net x y} {
  set name "macro_diode_$::diodes"
  set inst [odb::dbInst_create $::block $::diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}

foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    if {[$iterm isInputSignal]} {
      if {[$box yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set y [expr {[$macro_box yMin] - 5000}]
      } else {
        set y [expr {[$macro_box yMax] + 1000}]
      }
      add_diode $net [$box xMin] $y
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {[[$cell getMaster] isBlock] || ![$sink isInputSignal]} { continue }
      set cell_box [$cell getBBox]
      add_diode $net [$cell_box xMax] [$cell_box yMin]
    }
  }
}
puts "pre_global_route: $::diodes diodes added at macro pins and macro loads"

# Connect the diodes to the supplies and legalize them.
global_connect
detailed_placement
check_placement -verbose
