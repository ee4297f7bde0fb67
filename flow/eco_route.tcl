source [file join [file dirname [info script]] corners.tcl]

# The ECO's nets are routed in a session of their own, since the router beside the extracted
# timing of the repair session took more memory than the host has.
read_db $::env(IN_DB)

# An ECO with nothing to repair leaves every wire in place, and the router, which always makes a pass
# over the whole block (over an hour here), is then skipped.
if {[design_is_routed]} {
  puts "eco: every net is still routed, nothing to route"
  report_design_area
  write_stage
  exit
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  fail "nets left unrouted after the ECO"
}
if {[check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.rpt]} {
  puts "eco: antenna violations remain after the ECO"
}
report_design_area
write_stage
