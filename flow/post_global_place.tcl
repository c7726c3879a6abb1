# After global placement

source [file join [file dirname [info script]] scan stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
