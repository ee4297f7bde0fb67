source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
set block [design_block]
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_built_constraints
free_scan_enable
hold_apart_from_generated_clocks

# timing on the routed wires
set eco_dir [file rootname $::env(OUT_DB)]
file mkdir $eco_dir
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/before.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/before.spef
}
report_corners "routed, before the ECO"

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
use_delay_cells_for_hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells are legalized: every other cell is locked where it was routed, so that
# its wires stay valid.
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
puts "eco: [llength $changed] new or resized cells, [expr {[dict size $before] - [llength [$block getInsts]] + [llength $changed]}] cells removed or replaced"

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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
report_design_area
write_stage
