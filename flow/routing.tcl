# Detailed routing of every net that has guides and no wire, its antenna repair and its checks; sourced
# by the detailed-route and ECO-route stages once their database is read, with route_stage set to the stage.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# routing, with the markers written every fifth iteration so that a run that stops converging shows
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(REPORT_DIR)/${route_stage}_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

# a copy of the routed database before antenna repair, kept even when a later step fails
write_db [file rootname $::env(OUT_DB)]_unrepaired.odb

# antennas
set rounds 0
while {[check_antennas -report_file $::env(REPORT_DIR)/${route_stage}_antennas.rpt] && $rounds < 3} {
  repair_antennas -iterations 3
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(REPORT_DIR)/${route_stage}_drc.rpt -verbose 1
  incr rounds
}

if {![design_is_routed -verbose]} {
  fail "nets left unrouted"
}

# routing obstructions kept clear
# The top's M7 tracks are routing obstructions, and a signal shape over one of them would short to the
# top's wiring, so every routed shape is checked against them.
set block [design_block]
set obstructions {}
set widest 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set widest [expr {max($widest, [$box getDX])}]
}
dict for {layer boxes} $obstructions {
  dict set obstructions $layer [lsort -integer -index 0 $boxes]
}

# index of the first box in a list sorted by left edge whose left edge lies beyond x
proc first_beyond {boxes x} {
  set low 0
  set high [llength $boxes]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $boxes $middle 0] <= $x} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

set crossings 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer eq "NULL" || ![dict exists $obstructions [$layer getName]]} {
        continue
      }
      set boxes [dict get $obstructions [$layer getName]]
      set rectangle [$shape cget -shape]
      set xl [$rectangle xMin]
      set yl [$rectangle yMin]
      set xh [$rectangle xMax]
      set yh [$rectangle yMax]
      for {set index [first_beyond $boxes [expr {$xl - $widest}]]} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes $index] oxl oyl oxh oyh
        if {$oxl >= $xh} {
          break
        }
        if {$oxh > $xl && $oyl < $yh && $oyh > $yl} {
          if {$crossings < 20} {
            puts "route: [$net getName] crosses an obstruction on [$layer getName] at x [ord::dbu_to_microns $oxl] um"
          }
          incr crossings
        }
      }
    }
  }
}
if {$crossings > 0} {
  fail "$crossings routed shapes over routing obstructions"
}
puts "route: routed shapes clear of [llength [$block getObstructions]] routing obstructions"

report_design_area
write_stage
