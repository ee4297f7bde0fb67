# The ECO stages' cell handling: a record of the cells as routed, and after a repair, legalization of the
# new and resized cells alone with every other cell locked where it was routed, so that its wires stay
# valid, and the wires of every net on a changed cell taken out for the ECO route. Sourced by eco.tcl and
# eco_hold.tcl.

proc eco_record_cells {} {
  set cells {}
  foreach inst [[design_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_legalize_and_unroute {before title} {
  set block [design_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "$title: [llength $changed] new or resized cells, [expr {[dict size $before] - [llength [$block getInsts]] + [llength $changed]}] cells removed or replaced"

  # every net on a changed cell is routed again
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$title: [dict size $touched] nets routed again"
}
