# The scan-enable wrapper goes in first. The low-power build's script renames
# repair_design again and calls this wrapper from its own.
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] .. .. lp scripts route_eco.tcl]
