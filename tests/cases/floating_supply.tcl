# Power grid with a floating supply pin the grid check must find

# Drop the global connection rules, as if the rule for the SRAMs' array supply were missing, and take
# the first bank's VDDARRAY! pin off its net.
clear_global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
    [$inst findITerm VDDARRAY!] disconnect
    puts "floating_supply: [$inst getName]/VDDARRAY! disconnected"
    break
  }
}
