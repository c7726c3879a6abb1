# Pad ring

# Pad positions on each side, in order: west and east from south to north, north and south from west
# to east. A signal pad is named by its chip port and a supply pad by its instance.
set ::pad_sides {
  IO_WEST {
    u_iovss_west_0 rx_data[0] rx_data[1] rx_data[2] rx_data[3] u_iovdd_west_0 u_vdd_west rx_clk
    u_vss_west rx_valid u_iovss_west_1 rx_data[4] rx_data[5] rx_data[6] rx_data[7] u_iovdd_west_1
  }
  IO_EAST {
    u_iovss_east_0 tx_data[0] tx_data[1] tx_data[2] tx_data[3] u_iovdd_east_0 u_vdd_east tx_clk
    u_vss_east tx_valid tx_mark tx_fault tx_data[4] tx_data[5] tx_data[6] tx_data[7]
  }
  IO_NORTH {
    u_iovdd_north_0 u_iovss_north_0 u_vdd_north_0 u_iovdd_north_1 u_vss_north_0 u_iovss_north_1
    u_iovdd_north_2 u_vdd_north_1 u_iovss_north_2 u_vss_north_1 u_iovdd_north_3 scan_en clk rst_n
    u_iovss_north_3 u_iovdd_north_4
  }
  IO_SOUTH {
    u_iovss_south_0 u_vdd_south_0 u_iovdd_south_0 u_vss_south_0 u_iovss_south_1 trst_n tck tms tdi
    tdo u_iovdd_south_1 u_iovss_south_2 u_vdd_south_1 u_iovdd_south_2 u_vss_south_1 u_iovss_south_3
  }
}

# Return the pad instance whose pad pin carries a chip port, or the instance of that name.
proc pad_instance {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 1 "no pad instance or chip port named $name" }
    return $inst
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} { return [$iterm getInst] }
  }
  utl::error FLW 2 "chip port $name reaches no pad cell"
}

# supply connections of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O rows inside the bond pads and the seal ring
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place each side's pads at the centres of 16 equal slots between the corner cells. Equal slots leave an
# I/O filler between every two pads, which some supply pads need to pass the kit's rules.
set die [ord::get_die_area]
set die_side [expr {[lindex $die 2] - [lindex $die 0]}]
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set pad_width $::env(IO_WIDTH)
dict for {row names} $::pad_sides {
  set slot [expr {($die_side - 2 * $row_start) / [llength $names]}]
  if {$slot < $pad_width + 1} { utl::error FLW 3 "$row has no room for [llength $names] pads" }
  set index 0
  foreach name $names {
    set inst [pad_instance $name]
    set location [expr {$row_start + ($index + 0.5) * $slot - $pad_width / 2.0}]
    place_pad -row $row -location [expr {round($location)}] [$inst getName]
    incr index
  }
}

# corners, fillers and abutted ring supplies
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Place the bond pads, which also carry the chip's ports and the supply terminals.
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pads [$inst getName] }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] $pads
remove_io_rows
