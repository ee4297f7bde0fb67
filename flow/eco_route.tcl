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

# Routing only the ECO's nets has failed three times on this block. Run 10 left the wires in place with every
# net's guides, and the router marked 1.9 million violations over them and crashed at 29.6 GB; run 14 cleared
# the guides of the nets that kept their wires, and the router crashed after 67 minutes at 31 GB with 289
# nets to route; run 26 kept wires and guides again, with the wires of every net whose pins changed taken
# out, and the router marked 1.9 million violations in its first iteration and crashed after 26 minutes at
# 33 GB with 339 nets to route (each exit 139). So every wire is taken out and the whole block is routed
# again from its guides: the global routes of the untouched nets, whose pins the ECO left in place, and the
# incremental global routes of the ECO's nets.
set block [design_block]
set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  fail "[llength $unguided] nets have no guides to route from, first [lindex $unguided 0]"
}
puts "eco: wires of $destroyed nets taken out, every net routed again from its guides"

set route_stage eco_route
source [file join [file dirname [info script]] routing.tcl]
