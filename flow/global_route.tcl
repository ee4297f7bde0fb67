source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
read_built_constraints
free_scan_enable
hold_apart_from_generated_clocks

# routing
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets that the congestion iterations pushed off their way. Run 14's first global route left 15 clock
# nets with guides reaching up to 69 um beyond their pins' box (delaynet_20_clk: 236 um of gcells for a
# 50 um box), and its routed port registers lay 102.7 ps from the mean arrival at SS, against 36.1 ps on
# placement estimates. The router reroutes a net in an incremental round only if its pins moved, so each
# stray net is handed to it as a new net with the same pins, name and rule, and routed on the finished
# congestion, where its direct way is free.
proc stray_clock_nets {title} {
  set block [design_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "no gcell grid after global routing"
  }
  set grid_x [$grid getGridX]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set stray {}
  set clock_nets 0
  set box_total 0.0
  set routed_total 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    set guides [$net getGuides]
    if {[llength $xs] < 2 || [llength $guides] == 0} {
      continue
    }
    incr clock_nets
    set gx {}
    set gy {}
    set cells [dict create]
    foreach guide $guides {
      set box [$guide getBox]
      lappend gx [$box xMin] [$box xMax]
      lappend gy [$box yMin] [$box yMax]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $gcell} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $gcell} {
          dict set cells [expr {$x / $gcell}],[expr {$y / $gcell}] 1
        }
      }
    }
    set pins [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set reach [expr {([tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] \
      + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]) / $dbu - $pins}]
    set routed [expr {[dict size $cells] * $gcell / $dbu}]
    set box_total [expr {$box_total + $pins}]
    set routed_total [expr {$routed_total + $routed}]
    if {$reach > $::env(CLOCK_STRAY_REACH) || $routed > 2.0 * $pins + 2.0 * $::env(CLOCK_STRAY_REACH)} {
      lappend stray [list $net $pins $reach $routed]
    }
  }
  if {$clock_nets == 0} {
    fail "no routed clock net to measure"
  }
  puts [format "clock routes, %s: %d nets, pin boxes %.0f um, gcells crossed %.0f um, %d stray" \
    $title $clock_nets $box_total $routed_total [llength $stray]]
  foreach item [lrange [lsort -real -decreasing -index 2 $stray] 0 19] {
    lassign $item net pins reach routed
    puts [format "  %-60s box %6.1f um, %6.1f um beyond it, %6.1f um of gcells" [$net getName] $pins $reach $routed]
  }
  return $stray
}

# The new nets leave the parasitics estimator with nets marked invalid, which the next repair refuses
# (EST-0104) until parasitics are estimated from placement once; the caller then estimates them from the
# global routes again.
proc reroute_stray_clock_nets {title} {
  set block [design_block]
  set rerouted 0
  for {set round 1} {$round <= 2} {incr round} {
    set stray [stray_clock_nets "$title, round $round"]
    if {[llength $stray] == 0} {
      break
    }
    global_route -start_incremental
    foreach item $stray {
      set net [lindex $item 0]
      set name [$net getName]
      set rule [$net getNonDefaultRule]
      set fresh [odb::dbNet_create $block "${name}__reroute"]
      $fresh setSigType CLOCK
      if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
      }
      if {[$net isDoNotTouch]} {
        $fresh setDoNotTouch 1
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
      }
      foreach bterm [$net getBTerms] {
        $bterm connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
    }
    global_route -end_incremental -verbose
    set rerouted 1
  }
  if {$rerouted} {
    stray_clock_nets "$title, after rerouting"
    estimate_parasitics -placement
  }
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
reroute_stray_clock_nets "first route"
estimate_parasitics -global_routing
report_corners "after global routing"

# repair on routed parasitics
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
use_delay_cells_for_hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repaired.rpt -verbose
reroute_stray_clock_nets "after repair"

# antennas
repair_antennas -iterations 5
check_antennas -report_file $::env(REPORT_DIR)/global_route_antennas.rpt

estimate_parasitics -global_routing
report_corners "after repair on global routes"
report_worst_paths $::env(REPORT_DIR)/global_route_paths.rpt 5
report_vt_share
report_design_area
write_stage
