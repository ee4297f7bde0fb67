source [file join [file dirname [info script]] corners.tcl]

# The ECO's nets are routed in a session of their own, since the router beside the extracted
# timing of the repair session took more memory than the host has.
read_db $::env(IN_DB)

# An ECO with nothing to repair leaves every wire in place, and the router, which always makes a pass
# over the whole block, is then skipped.
if {[design_is_routed]} {
  puts "eco: every net is still routed, nothing to route"
  report_design_area
  write_stage
  exit
}

# Only the nets without a wire are routed, and every other wire stays in place: on a routed block the
# router's first three iterations rip up no net that has a wire, and the later ones repair markers as in any
# route. Run 26's route of this kind marked 1.9 million violations in its first iteration, because the ECO
# stages ran extract_parasitics on the database that they wrote (flow/extract.tcl). Each net to route
# needs guides, from the ECO's incremental global routes.
set block [design_block]
set kept 0
set unrouted {}
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr kept
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
if {[llength $unguided] > 0} {
  fail "[llength $unguided] nets have no guides to route from, first [lindex $unguided 0]"
}
puts "eco: [llength $unrouted] nets to route, the wires of $kept kept"

set route_stage eco_route
source [file join [file dirname [info script]] routing.tcl]
