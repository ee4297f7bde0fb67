source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

read_db $::env(IN_DB)
set block [design_block]
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_built_constraints
free_scan_enable
hold_apart_from_generated_clocks

# timing on the routed wires
# The global routes give the nets that the repair creates or changes their wires. Without them those nets
# were timed with no wire at all (EST-0027), and run 25's hold repair put a delay cell on in_valid[1] that
# left u_intake.head[8] 18.7 ps short of setup at SS once routed. The SPEF is extracted in a session of its
# own (flow/extract.tcl), so that this database keeps its wires as routed.
set eco_dir [file rootname $::env(OUT_DB)]
file mkdir $eco_dir
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $eco_dir/before.spef
}
report_corners "routed, before the ECO"

# cells as routed
set before [eco_record_cells]

# Nets that the repair leaves over the limit on the extracted wires. repair_design buffers a net by its
# Steiner tree, so a net routed far longer than its tree keeps its slew: run 17's tpr_wb routed net21519,
# a repair buffer's net, over about 220 um of wire, 120 um of it on M2 and M3, for a pin box of 59 by 75 um,
# and the repair left its five load pins at up to 365.6 ps at SS on these wires (359.5 ps at sign-off,
# against 320). Each net with a load pin still over the limit less ECO_SLEW_MARGIN at a corner of this
# session gets one buffer at the centre of those pins, which drives them alone. The margin covers the ECO
# route: in run 17 the pins whose nets the ECO left alone moved by up to +2.8% from these wires to the
# sign-off's.
proc slew_report_rows {corner count} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner -max_count $count -digits 2
  set text [sta::redirect_string_end]
  set rows {}
  set header 0
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      set header 1
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
      fail "slew report at $corner: line not understood: $line"
    }
    lappend rows [list $pin $limit $slew $slack]
  }
  if {!$header || [llength $rows] == 0} {
    fail "slew report at $corner: no pin rows"
  }
  return $rows
}

proc repair_long_routes {} {
  set block [design_block]
  set fraction [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
  set count 1000
  set loads [dict create]
  foreach corner $::corners {
    set rows [slew_report_rows $corner $count]
    # the rows come worst slack first, so a full list ending on a pin over the threshold may have left some out
    lassign [lindex $rows end] pin limit slew slack
    if {[llength $rows] == $count && $slew > $fraction * $limit} {
      fail "slew report at $corner: more than $count pins near the limit"
    }
    foreach row $rows {
      lassign $row pin limit slew slack
      if {$slew <= $fraction * $limit} {
        continue
      }
      # the report prints names plain, and the database and the timer's patterns escape their brackets
      set pin [string map {[ \\[ ] \\]} $pin]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        fail "slew report at $corner: no pin $pin in the database"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        fail "slew over the limit less margin at $pin, which is on no signal net"
      }
      # a driver over the limit has each of its loads over it too
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [$net getName]
      set worst [expr {[dict exists $loads $name $pin] ? max($slew, [dict get $loads $name $pin]) : $slew}]
      dict set loads $name $pin $worst
    }
  }
  set buffers {}
  dict for {name pins} $loads {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      fail "net $name has loads over the slew limit and no cell driving it"
    }
    set xs 0.0
    set ys 0.0
    foreach pin [dict keys $pins] {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        fail "no location for pin $pin"
      }
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [ord::dbu_to_microns [expr {round($xs / [dict size $pins])}]]
    set y [ord::dbu_to_microns [expr {round($ys / [dict size $pins])}]]
    lassign [$driver getAvgXY] found dx dy
    set reach [expr {abs([ord::dbu_to_microns $dx] - $x) + abs([ord::dbu_to_microns $dy] - $y)}]
    set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $name -load_pins [get_pins [dict keys $pins]] \
      -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net]
    lappend buffers $buffer
    puts [format "eco: %s, %d load pins over %.0f%% of the slew limit, worst %.1f ps; buffer %s at x %.1f y %.1f um, %.1f um from %s" \
      $name [dict size $pins] [expr {100.0 * $fraction}] [tcl::mathfunc::max {*}[dict values $pins]] \
      [get_full_name $buffer] $x $y $reach [[$driver getInst] getName]]
  }
  puts "eco: [llength $buffers] nets over the slew limit less margin after the repair given a buffer at their loads"
}

# repair
global_route -start_incremental
repair_electrical
repair_long_routes
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
use_delay_cells_for_hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
eco_mend_hold $eco_dir/before.spef $eco_dir/tight_setup.txt eco

eco_legalize_and_unroute $before eco
# The ECO route takes out every wire and routes the whole block again from these guides, and its detailed
# routing clears a few overflowing gcells (run 24's hold pass left two on M3), so congestion is reported
# here rather than stopping the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
report_design_area
write_stage
