# expect: pins over their slew limit
# a slew limit that every driven pin breaks
source flow/corners.tcl
read_db $::env(IN_DB)
read_constraints [file join [file dirname [info script]] clock_only.sdc]
set_max_transition 1 [current_design]
source flow/finish_limits.tcl
