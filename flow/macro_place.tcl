# Macro placement

# Band heights and spacings of the floorplan, in um
set ::edge_channel 300.0
set ::macro_backs 40.0
set ::vote_channel 400.0
set ::bank_spacing 80.0
# The line buffers of a row stand 5 um apart. The kit's nwell and buried-layer spacing rules need
# 3.2 um between two macros, and the Kalman filter's corner stays wide enough for it.
set ::buffer_spacing 5.0

# Return the instances of one macro master, sorted by name.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return the one instance among insts whose hierarchical name matches pattern.
proc macro_named {insts pattern} {
  set hits [lmap inst $insts { expr {[regexp $pattern [$inst getName]] ? $inst : [continue]} }]
  if {[llength $hits] != 1} { utl::error FLW 20 "[llength $hits] macros match $pattern" }
  return [lindex $hits 0]
}

# Snap to the placement grid, sites across and rows up from the core's corner, downwards unless told.
proc on_grid {value origin pitch {round floor}} {
  set steps [tcl::mathfunc::$round [expr {($value - $origin) / $pitch + ($round eq "floor" ? 1e-6 : -1e-6)}]]
  return [expr {$origin + $steps * $pitch}]
}

# Place a macro with its lower left corner at x y (um) in the given orientation, and fix it.
proc put_macro {inst x y orient {round floor}} {
  set x [on_grid $x $::core_x0 $::site_width $round]
  set y [on_grid $y $::core_y0 $::row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "macro %-48s %-2s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# core outline and grid
lassign [ord::get_core_area] ::core_x0 ::core_y0 core_x1 core_y1
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set ::site_width [ord::dbu_to_microns [$site getWidth]]
set ::row_height [ord::dbu_to_microns [$site getHeight]]

# find the macros by master, then by instance name
set buffers [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set banks [macros_of RM_IHPSG13_2P_512x16_c2_bm_bist]
if {[llength $buffers] != 5} { utl::error FLW 21 "expected five 512x32 line buffers, found [llength $buffers]" }
if {[llength $banks] < 5 || [llength $banks] > 9} { utl::error FLW 22 "expected 5 to 9 banks, found [llength $banks]" }
foreach name {pix0 pix1 mag0 mag1 dir} {
  set buffer($name) [macro_named $buffers "u_line_buffers/u_${name}/u_macro\$"]
}
set angles [llength $banks]
for {set k 0} {$k < $angles} {incr k} {
  set bank($k) [macro_named $banks "u_vote/g_bank\\\\?\\\[${k}\\\\?\\\]\[./\]u_bank/u_macro\$"]
}
set buffer_width [ord::dbu_to_microns [[$buffer(pix0) getMaster] getWidth]]
set bank_width [ord::dbu_to_microns [[$bank(0) getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$bank(0) getMaster] getHeight]]

# Signal pins are on the bottom edge in R0, so R0 faces them down and MX faces them up.

# pixel line buffers flush with the north edge, pins down to the edge channel
set pix_y [on_grid [expr {$core_y1 - $macro_height}] $::core_y0 $::row_height]
put_macro $buffer(pix0) $::core_x0 $pix_y R0
put_macro $buffer(pix1) [expr {$::core_x0 + $buffer_width + $::buffer_spacing}] $pix_y R0 ceil

# magnitude line buffers across the edge channel, pins up
set mag_y [on_grid [expr {$pix_y - $::edge_channel - $macro_height}] $::core_y0 $::row_height]
put_macro $buffer(mag0) $::core_x0 $mag_y MX
put_macro $buffer(mag1) [expr {$::core_x0 + $buffer_width + $::buffer_spacing}] $mag_y MX ceil

# Split the banks into an upper strip of the larger half and a lower strip of the rest, both flush east,
# so that their pin edges face each other across the vote channel and the west ends stay open.
set upper_count [expr {($angles + 1) / 2}]
set upper_y [on_grid [expr {$mag_y - $::macro_backs - $macro_height}] $::core_y0 $::row_height]
set lower_y [on_grid [expr {$upper_y - $::vote_channel - $macro_height}] $::core_y0 $::row_height]
for {set k 0} {$k < $angles} {incr k} {
  if {$k < $upper_count} {
    set from_east [expr {$upper_count - $k}]
    set y $upper_y
    set orient R0
  } else {
    set from_east [expr {$angles - $k}]
    set y $lower_y
    set orient MX
  }
  set x [expr {$core_x1 - $from_east * $bank_width - ($from_east - 1) * $::bank_spacing}]
  put_macro $bank($k) $x $y $orient
}

# direction line buffer flush with the south-west corner, pins up
put_macro $buffer(dir) $::core_x0 $::core_y0 MX

# The south band must keep room for the direction buffer and its halo below the lower strip.
if {$lower_y - $::core_y0 < $macro_height + 80.0} {
  utl::error FLW 23 "the core is too small for the floorplan's bands ([expr {$lower_y - $::core_y0}] um left for the south band)"
}

# Check that every macro lies inside the core, on the grid, unrotated, and clear of the others.
source flow/check_macros.tcl
