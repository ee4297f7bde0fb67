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

# Routing only the ECO's nets, with every other wire kept, has failed four times on this block. The first
# three (runs 10, 14 and 26) marked 1.9 million violations or crashed, because the ECO stages ran
# extract_parasitics on the database that they wrote, which rewrites every routed wire (flow/extract.tcl).
# With that fixed, run 27 routed 339 nets to 4,165 and then 2,007 markers, and its third iteration stopped
# after 56 minutes with DRT-1231 (a pin without an access point) on the scan input of a flop that the ECO
# had left alone, on a net that kept its wire. So every wire is taken out and the whole block is routed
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
