# Chain with one flop left out

# Reconnect the scan input of a flop to the flop two places up its chain, so the one between drops out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  set scan_net [[$inst findITerm SCD] getNet]
  if {$scan_net eq "NULL"} { continue }
  set previous [lindex [scan_source $scan_net] 0]
  if {$previous eq "" || ![string match sg13g2_sdf* [[$previous getMaster] getName]]} { continue }
  set earlier_net [[$previous findITerm SCD] getNet]
  set earlier [lindex [scan_source $earlier_net] 0]
  if {$earlier eq "" || ![string match sg13g2_sdf* [[$earlier getMaster] getName]]} { continue }
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect [[$earlier findITerm Q] getNet]
  puts "skip_flop: [$previous getName] taken off its chain"
  break
}
