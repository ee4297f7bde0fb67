# Clock arrivals are taken at the slow corner alone, as the port-register check measures them, because a
# generated clock's latency mixes corners when several are loaded.
set ::env(CORNERS) slow
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
set block [design_block]
set chains 16

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# scan inputs and scan_out ports that a net reaches, through repeaters
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

# every chain from its scan_in to its own scan_out, each flop once
proc trace_chains {} {
  set block [design_block]
  set seen {}
  set result {}
  for {set chain 0} {$chain < $::chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "no scan_in\[$chain\]"
    }
    set net [$port getNet]
    set order {}
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $chain breaks after [llength $order] flops: [llength $loads] scan loads on [$net getName]"
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at $target"
        }
        break
      }
      if {[dict exists $seen $target]} {
        fail "chain $chain reaches [$target getName] a second time"
      }
      dict set seen $target 1
      lappend order $target
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain ends at [$target getName] with no output net"
      }
    }
    lappend result $order
  }
  return $result
}

proc hop_length {chains} {
  set total 0
  foreach order $chains {
    for {set index 1} {$index < [llength $order]} {incr index} {
      set total [expr {$total + [distance [centre [lindex $order [expr {$index - 1}]]] [centre [lindex $order $index]]]}]
    }
  }
  return [expr {$total / 1000.0}]
}

proc leaf_changes {chains} {
  set changes 0
  foreach order $chains {
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
        incr changes
      }
    }
  }
  return $changes
}

# chains as stitched after placement
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set count [llength $scan_flops]
set before [trace_chains]
set stitched [llength [concat {*}$before]]
if {$stitched != $count} {
  fail "$stitched of $count scan flops on the chains before the new order"
}
puts "scan_order: $count flops, hop length [format %.0f [hop_length $before]] um, [leaf_changes $before] leaf changes before"

# clock arrival at each register, midway between early and late, for the rising edge
set_wire_parasitics
estimate_parasitics -placement
read_built_constraints
set arrival {}
set sums {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fake* $master] || [string match ICG* $master]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    continue
  }
  set time [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]
  set clock [get_name [lindex $clocks 0]]
  dict lappend sums $clock $time
  if {$clock eq "clk"} {
    dict set arrival [sta::sta_to_db_inst $cell] $time
  }
}
if {![dict exists $sums clk]} {
  fail "no register arrival on clk"
}
set mean [expr {[tcl::mathop::+ {*}[dict get $sums clk]] / [llength [dict get $sums clk]]}]

# Chain ends are port registers to sign-off, held to 58.8 ps of the mean arrival. They are taken
# within 20 ps of it, which leaves the rest for routing and extraction.
set end_tolerance 20.0
set end_candidates {}
foreach inst $scan_flops {
  if {[dict exists $arrival $inst] && abs([dict get $arrival $inst] - $mean) <= $end_tolerance} {
    dict set end_candidates $inst 1
  }
}
puts [format "scan_order: mean arrival on clk %.1f ps, %d flops within %.0f ps of it" $mean [dict size $end_candidates] \
  $end_tolerance]

# leaves by the centroid of their scan flops
set members {}
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "scan flop [$inst getName] has no clock net"
  }
  dict lappend members $net $inst
}
set leaves {}
dict for {net insts} $members {
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  lappend leaves [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    $net [llength $insts]]
}
set leaves [lsort -real -index 0 $leaves]

# Leaves fall into strips of equal flop count from west to east. Each strip is walked south through
# its western half and back north through its eastern half, so that every chain starts and ends near
# its pins on the north edge.
set strips {}
set passed 0
foreach leaf $leaves {
  set size [lindex $leaf 3]
  set strip [expr {min($chains - 1, int(($passed + $size / 2.0) * $chains / $count))}]
  dict lappend strips $strip $leaf
  incr passed $size
}
set leaf_order {}
for {set strip 0} {$strip < $chains} {incr strip} {
  if {![dict exists $strips $strip]} {
    continue
  }
  set strip_leaves [dict get $strips $strip]
  set strip_count [tcl::mathop::+ {*}[lmap leaf $strip_leaves {lindex $leaf 3}]]
  set west {}
  set east {}
  set passed 0
  foreach leaf $strip_leaves {
    set size [lindex $leaf 3]
    if {$passed + $size / 2.0 < $strip_count / 2.0} {
      lappend west $leaf
    } else {
      lappend east $leaf
    }
    incr passed $size
  }
  lappend leaf_order {*}[lsort -real -decreasing -index 1 $west] {*}[lsort -real -increasing -index 1 $east]
}

# flops of a leaf by nearest neighbour, from where the last leaf ended
set order {}
set position [list [lindex $leaf_order 0 0] [[$block getDieArea] yMax]]
foreach leaf $leaf_order {
  set remaining [lmap inst [dict get $members [lindex $leaf 2]] {list $inst {*}[centre $inst]}]
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      set candidate_distance [distance $position [lrange [lindex $remaining $index] 1 2]]
      if {$best_distance < 0 || $candidate_distance < $best_distance} {
        set best $index
        set best_distance $candidate_distance
      }
    }
    lappend order [lindex $remaining $best 0]
    set position [lrange [lindex $remaining $best] 1 2]
    set remaining [lreplace $remaining $best $best]
  }
}
if {[llength $order] != $count} {
  fail "[llength $order] flops ordered of $count"
}

# The order is cut into chains of equal length, mid-leaf where it falls. A chain end outside the
# tolerance is replaced by the nearest candidate of the same chain, moved to that end.
proc nearest_candidate {flops target excluded} {
  set best ""
  set best_distance -1
  foreach inst $flops {
    if {![dict exists $::end_candidates $inst] || $inst eq $excluded} {
      continue
    }
    set candidate_distance [distance [centre $inst] $target]
    if {$best_distance < 0 || $candidate_distance < $best_distance} {
      set best $inst
      set best_distance $candidate_distance
    }
  }
  return $best
}

set after {}
set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set first [lindex $flops 0]
  if {![dict exists $end_candidates $first]} {
    set first [nearest_candidate $flops [centre $first] ""]
    if {$first eq ""} {
      fail "chain $chain has no flop within $end_tolerance ps of the mean arrival"
    }
    set flops [linsert [lsearch -all -inline -not -exact $flops $first] 0 $first]
    incr moved
  }
  set last [lindex $flops end]
  if {![dict exists $end_candidates $last]} {
    set last [nearest_candidate $flops [centre $last] $first]
    if {$last eq ""} {
      fail "chain $chain has a single flop within $end_tolerance ps of the mean arrival"
    }
    set flops [linsert [lsearch -all -inline -not -exact $flops $last] end $last]
    incr moved
  }
  lappend after $flops
}
puts "scan_order: $moved chain ends moved to a flop near the mean arrival"

# ports and their buffers as the stitch left them
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set buffers {}
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    fail "scan_in\[$chain\] does not drive a single buffer"
  }
  lappend heads [[[lindex $buffers 0] findITerm Y] getNet]

  set driver "NULL"
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by a buffer"
  }
  lappend tails [$driver findITerm A]
}

# stitch
foreach inst $scan_flops {
  [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  foreach inst [lindex $after $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
}

# Buffers from electrical repair that carried only an old scan hop lose their load here, and are
# removed with their nets, repeatedly, since a chain of them empties from its end.
set removed {}
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      lappend unloaded $inst
    }
  }
  if {[llength $unloaded] == 0} {
    break
  }
  foreach inst $unloaded {
    set net [[$inst findITerm Y] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "scan_order: [llength $removed] repeaters without a load removed: [lrange $removed 0 9]"

# checks on the new chains
set traced [trace_chains]
set lengths [lmap chain_flops $traced {llength $chain_flops}]
set total [tcl::mathop::+ {*}$lengths]
if {$total != $count} {
  fail "$total of $count scan flops on the new chains"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.05 * $longest} {
  fail "chains of $shortest to $longest flops are not balanced within 5%"
}
set worst_end 0.0
foreach chain_flops $traced {
  foreach inst [list [lindex $chain_flops 0] [lindex $chain_flops end]] {
    if {![dict exists $end_candidates $inst]} {
      fail "chain end [$inst getName] is not within $end_tolerance ps of the mean arrival"
    }
    set worst_end [expr {max($worst_end, abs([dict get $arrival $inst] - $mean))}]
  }
}
puts "scan_order: $count flops in $chains chains of $shortest to $longest"
puts [format "scan_order: chain ends within %.1f ps of the mean arrival" $worst_end]
puts "scan_order: hop length [format %.0f [hop_length $traced]] um, [leaf_changes $traced] leaf changes after"

check_supplies
write_stage
