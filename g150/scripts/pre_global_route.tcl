source $::env(DCA_SCRIPTS)/pre_global_route.tcl
source [file join [file dirname [info script]] scan_enable.tcl]
