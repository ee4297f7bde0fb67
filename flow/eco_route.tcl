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

# The router routes every net that has guides, and the database keeps the guides of every net, so those of
# nets that kept their wires are cleared. Without this it routed the whole block again over its own wires
# (run 10: 728,238 guides, 1.9 million markers, then a crash at 29.6 GB).
set guided 0
foreach net [[design_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  fail "no net without a wire has guides to route"
}
puts "eco: $guided nets to route"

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
