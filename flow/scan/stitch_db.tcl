# Scan stitching on a copy of a placed database

read_db $::env(SCAN_INPUT_ODB)
source [file join [file dirname [info script]] stitch.tcl]
write_db $::env(SCAN_OUTPUT_ODB)
puts "stitch: wrote $::env(SCAN_OUTPUT_ODB)"
