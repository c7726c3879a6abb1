# Scan flop and clock gate on the scan_en pad

# Move the SCE pin of the first scan flop and of the first clock gate onto the pad's own net.
set block [ord::get_db_block]
set pad_net [[[scan_pad $block scan_en] findITerm p2c] getNet]
foreach pattern {sg13g2_sdf* sg13g2_slgcp*} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} { continue }
    if {[[$inst findITerm SCE] getNet] eq "NULL"} { continue }
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $pad_net
    puts "unqualified_scan_enable: [$inst getName] takes SCE from the scan_en pad"
    break
  }
}
