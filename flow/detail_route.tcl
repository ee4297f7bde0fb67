source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
set route_stage detail_route
source [file join [file dirname [info script]] routing.tcl]
