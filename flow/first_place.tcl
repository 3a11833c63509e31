# After the first global placement: scan chains and tie cells by location

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] ties.tcl]
