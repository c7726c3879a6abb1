# Scan flops

# Swap every flop for its scan twin now, because scan_replace fails on the kit once the power grid is
# built. The chains are stitched after global placement.
set flops_before [llength [all_registers -edge_triggered]]
scan_replace
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan_replace: $scan_flops scan flops, $flops_before flops before"
if {$scan_flops == 0} { utl::error FLW 10 "scan_replace swapped no flop" }
