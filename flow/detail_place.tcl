source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# electrical repair with the chains in place, then legal rows
# scan_en is held at 0 in the functional constraints, and repair skips a constant net, so it is
# freed here to get its buffer tree to the 10,000 scan enables.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros
check_constrained
write_stage
