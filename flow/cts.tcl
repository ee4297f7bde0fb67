source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# macro clock pins off the net
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers
# that read them, so their clock pins are taken off here and hung on the register tree below.
set block [design_block]
set macro_clock_pins {}
foreach inst [macros] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {[$net getName] ne "clk"} {
      fail "macro clock pin [get_full_name $pin] is on [$net getName], not on the free clock"
    }
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $pins] > 0} {
    dict set macro_clock_pins $inst $pins
  }
}
puts "cts: clock pins of [dict size $macro_clock_pins] macros taken off the clock"

# port clock gates cloned by register group
# A clock gate at the end of the register tree adds its own delay and a subtree of one or two buffer
# levels, which clocked the cluster port registers up to 138 ps after the free registers (run 10). Every
# gate that clocks a port register is therefore cloned, one clone for each group of registers that a leaf
# buffer would drive, placed amid its group, so that no buffer stands between a clone and its registers.
# The AXI4-Lite gate stays whole, because its output carries the generated clock.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_tree_sink {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {![string match fake* $master] && ![string match ICG* $master]}]
}

set port_clock_pins {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] eq "scan_en"} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      if {[is_tree_sink $clock_pin]} {
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      if {[is_tree_sink $clock_pin]} {
        dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
if {[dict size $port_clock_pins] == 0} {
  fail "no register found on a port path"
}
puts "cts: [dict size $port_clock_pins] port registers"

set generated_gates {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_property $clock sources] {
      dict set generated_gates [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
}

set port_gates {}
dict for {name pin} $port_clock_pins {
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {[string match ICG* [[$gate getMaster] getName]] && ![dict exists $generated_gates $gate]} {
    dict set port_gates $gate 1
  }
}

# Groups are halved along their longer side until each holds no more than a leaf's registers. A group
# whose registers lie in two places is first cut at the widest gap along that side, where the gap is wider
# than a leaf's diameter: run 28's tpr_wb halved cluster 5's 16 completion-cost registers, nine of them at
# x 51 to 56 um and seven at 133 to 158, into eight and eight, so one of the nine hung on the east clone's
# subtree through 77 um of wire and two buffers, and was clocked 67.3 ps after the mean at sign-off.
proc register_groups {sinks size} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend points [list $sink $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set gap_at 0
  set gap 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set gap_at $i
    }
  }
  if {$gap > [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]} {
    set half $gap_at
  } elseif {[llength $sinks] <= $size} {
    return [list $sinks]
  } else {
    set half [expr {[llength $sorted] / 2}]
  }
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [register_groups $first $size] [register_groups $second $size]]
}

set clones 0
set port_clones {}
dict for {gate unused} $port_gates {
  set gated_net [output_net $gate]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach group [register_groups $sinks $::env(CTS_CLUSTER_SIZE)] {
    if {$index == 0} {
      set clone $gate
      set output $gated_net
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set output [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $output setSigType [$gated_net getSigType]
      [$clone findITerm GCLK] connect $output
      incr clones
    }
    set xs {}
    set ys {}
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      $sink connect $output
    }
    $clone setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $clone setPlacementStatus PLACED
    dict set port_clones $clone 1
    incr index
  }
}
global_connect
puts "cts: [dict size $port_gates] clock gates on port registers, $clones clones added"

# tree
# The generated clock at the AXI4-Lite gate hides the registers behind it from the tree builder's
# latency balancing, which then delays the whole branch, so the tree is built for clk alone and the
# generated clock comes back with the constraints once the tree stands.
delete_generated_clock [all_clocks]
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets
set_wire_parasitics
estimate_parasitics -placement

# Clock gates grow through the kit's whole ICG range, whose DC cells have the same function and pins. With a
# port clone driving its registers itself (below), ICGx4 left run 29's first such tree with twelve clone nets
# at 47 to 67 ps at SS.
set icg_sizes {x1 x2 x3 x4 x5 x5p33DC x6p67DC x8DC}

proc stronger_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICG(x[0-9A-Za-z]+)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    set index [lsearch -exact $::icg_sizes $size]
    if {$index >= 0 && $index + 1 < [llength $::icg_sizes]} {
      return [[ord::get_db] findMaster ICG[lindex $::icg_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour]
    }
    return NULL
  }
  if {[regexp {^BUFx([0-9]+)} $name -> size]} {
    foreach candidate $::env(CTS_DRIVE_BUFFERS) {
      if {[regexp {^BUFx([0-9]+)} $candidate -> candidate_size] && $candidate_size > $size} {
        return [[ord::get_db] findMaster $candidate]
      }
    }
  }
  return NULL
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# port clones drive their registers themselves
# The tree builder gives each clone's net a subtree of its own, a root buffer and a buffer for each half of
# its registers, which put run 29's first trees' clone registers at up to +65.5 ps (tpr, the order table's
# token registers) and +68.1 ps (tpr_wb) of the mean arrival at SS on placement, where the taps below could
# not bring them back with the strongest gates. A clone's group lies within a leaf's diameter and holds no
# more than a leaf's registers, so its subtree's buffers, and the dummy loads that the tree builder adds to
# balance it, are taken out and the registers hang on the clone's own output, as on a leaf buffer.
proc subtree_below {net buffers_name sinks_name} {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [output_net $inst]
    if {[string match BUF* $master] && $out ne "NULL" && [$out getSigType] eq "CLOCK"} {
      lappend buffers $inst
      subtree_below $out buffers sinks
    } elseif {[string match CKINV* $master] && ($out eq "NULL" || [llength [$out getITerms]] <= 1)} {
      lappend buffers $inst
    } else {
      lappend sinks $iterm
    }
  }
}

set collapsed 0
set collapsed_buffers 0
dict for {clone unused} $port_clones {
  set gated_net [output_net $clone]
  set buffers {}
  set sinks {}
  subtree_below $gated_net buffers sinks
  if {[llength $buffers] == 0} {
    continue
  }
  foreach sink $sinks {
    $sink connect $gated_net
  }
  set nets {}
  foreach buffer $buffers {
    set net [output_net $buffer]
    if {$net ne "NULL"} {
      lappend nets $net
    }
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr collapsed
  incr collapsed_buffers [llength $buffers]
}
global_connect
estimate_parasitics -placement
puts "cts: subtrees of $collapsed port clones taken out, $collapsed_buffers buffers and dummy loads removed"

# Each clone is sized for its registers before the taps and the port balance judge its arrival, since a
# stronger gate later, for slew, also moves its registers earlier.
set clone_sized 0
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  dict for {clone unused} $port_clones {
    if {[net_slew [output_net $clone]] > 0.9 * $::env(CTS_MAX_SLEW) && [stronger_master $clone] ne "NULL"} {
      $clone swapMaster [stronger_master $clone]
      incr changed
      incr clone_sized
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
set clone_slews [lmap clone [dict keys $port_clones] {net_slew [output_net $clone]}]
puts [format "cts: %d clone sizes stepped up for slew, worst clone net %.1f ps at the slow corner" $clone_sized \
  [tcl::mathfunc::max {*}$clone_slews]]

# macro clock pins on leaf buffers of their own
# Each macro clock pin gets a leaf buffer of the root's size placed by the pin, so that the 25 fF pin
# and its wire stay off the branch. The buffer hangs on the branch of the free register tree whose
# driver is nearest the pin, which keeps the branch short and clocks the macro with its registers.
# A free branch traces back to the clock port through cells of one input alone, so no macro hangs
# behind a clock gate.
proc drives_clock {inst} {
  set net [output_net $inst]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc on_free_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[$net getName] eq "clk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set net [input_net [$driver getInst]]
  }
  return 0
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc nearest {insts x y} {
  set best NULL
  set best_distance 0
  foreach inst $insts {
    set inst_distance [distance $inst $x $y]
    if {$best eq "NULL" || $inst_distance < $best_distance} {
      set best $inst
      set best_distance $inst_distance
    }
  }
  return $best
}

proc add_clock_buffer {master name input_net x y} {
  set block [design_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block clknet_[string map {clkbuf_ {}} $name]]
  $output_net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $input_net
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $output_net
    }
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

set leaf_buffers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [lsearch -exact $leaf_buffers [$driver getInst]] < 0 && [on_free_clock $net]} {
    lappend leaf_buffers [$driver getInst]
  }
}
if {[dict size $macro_clock_pins] > 0 && [llength $leaf_buffers] == 0} {
  fail "no leaf buffer of the free register tree found"
}
set branch_drivers {}
foreach buffer $leaf_buffers {
  set branch [input_net $buffer]
  if {$branch eq "NULL"} {
    continue
  }
  set driver [driver_of $branch]
  if {$driver ne "NULL" && [lsearch -exact $branch_drivers [$driver getInst]] < 0} {
    lappend branch_drivers [$driver getInst]
  }
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set index 0
dict for {inst iterms} $macro_clock_pins {
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set driver [nearest $branch_drivers $x $y]
    $iterm connect [add_clock_buffer $macro_buffer clkbuf_macro_$index [output_net $driver] $x $y]
    puts [format "cts: %s/%s on clkbuf_macro_%d, fed from %s %.1f um away" [$inst getName] [[$iterm getMTerm] getName] \
      $index [$driver getName] [ord::dbu_to_microns [distance $driver $x $y]]]
    incr index
  }
}

# registers left on a branch
# The tree builder hangs a register that lies apart from the others straight on a branch net, where
# the branch's long wire sets its slew. Each gets a leaf buffer of its own placed by it.
set sink_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set index 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set on_branch 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [drives_clock [$load getInst]]} {
      set on_branch 1
    }
  }
  if {!$on_branch} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  $iterm connect [add_clock_buffer $sink_buffer clkbuf_sink_$index $net $x $y]
  puts "cts: [get_full_name $pin] moved from branch [$net getName] to clkbuf_sink_$index"
  incr index
}

global_connect

# port budgets from the built tree
read_built_constraints
estimate_parasitics -placement

# long clock wires split
# The clock pins' slew is held to 60 ps at the typical corner, which the slow corner's limits
# alone leave to branches of 150 um, so every clock wire is cut to a shorter length.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
global_connect
estimate_parasitics -placement

# gated branches balanced against the free registers
# The tree builder balances clock gates coarsely, which left branches 70 ps either side of the free
# registers. First each gate whose registers come late moves its clock pin up the tree, one level a
# round; then each gate whose registers come early gets buffers ahead of its clock pin, one a round,
# until every branch lies within the tolerance of the free registers' mean arrival at the slow corner.
proc gate_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return $inst
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc branch_arrivals {} {
  set branches {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend branches [gate_of $net] [get_property $pin arrival_max_rise]
  }
  return $branches
}

set balance_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set inserted 0
set moved 0
foreach {phase rounds} {late 2 early 4} {
  for {set round 0} {$round < $rounds} {incr round} {
    set branches [branch_arrivals]
    set target [mean [dict get $branches ""]]
    set changed 0
    dict for {gate arrivals} $branches {
      set pin [expr {$gate eq "" ? "NULL" : [clock_input $gate]}]
      if {$pin eq "NULL" || [dict exists $port_clones $gate]} {
        continue
      }
      set offset [expr {[mean $arrivals] - $target}]
      set net [$pin getNet]
      set driver [driver_of $net]
      if {$phase eq "late" && $offset > $tolerance && $driver ne "NULL"} {
        set upper [input_net [$driver getInst]]
        if {$upper eq "NULL"} {
          continue
        }
        $pin connect $upper
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $net
        }
        incr moved
        incr changed
      } elseif {$phase eq "early" && $offset < -$tolerance} {
        set buffer [odb::dbInst_create $block $balance_buffer clkbuf_balance_$inserted]
        set delayed [odb::dbNet_create $block clknet_balance_$inserted]
        $delayed setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
          if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $net
          } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $delayed
          }
        }
        $pin connect $delayed
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    global_connect
    estimate_parasitics -placement
  }
}
set branches [branch_arrivals]
set target [mean [dict get $branches ""]]
dict for {gate arrivals} $branches {
  set name [expr {$gate eq "" ? "free registers" : [$gate getName]}]
  puts [format "cts: %-50s %5d registers, mean arrival %+6.1f ps from the free registers" $name [llength $arrivals] \
    [expr {[mean $arrivals] - $target}]]
}
puts "cts: $inserted balance buffers inserted, $moved gate clock pins moved up"
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
global_connect
estimate_parasitics -placement

# port clock gates on the tap that matches
# The tree builder hangs the clones from 30 ps before to 80 ps after the free registers' mean arrival,
# and moving a clone up a whole level overshot by as much again. Each clone therefore takes its clock from
# the ungated net within reach whose arrival puts its registers nearest the mean arrival of all registers
# at the slow corner, and a late clone with no such net gets a stronger gate. A net takes at most two
# clones a round.
# On run 10's placement, clones hung 20 to 40 um from a leaf or delay buffer left twelve such nets at
# 54 to 60 ps with the strongest driver, because the wire's own resistance sets the far pins' slew. Every
# net that gains a clone is therefore measured after the round, and its driver is strengthened while it is
# over a tenth below CTS_MAX_SLEW. With the strongest driver, the farthest clone of the round goes back to
# its old feed and never tries that net again. The tenth is left for the stronger gates and the
# legalization that follow, which took such nets from 45 to 52 ps.
proc net_arrival {net} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[llength $arrivals] > 0 ? [mean $arrivals] : 1e9}]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A macro's own leaf buffer is no tap: its net is early, because it carries only the macro's pin, and run 29's
# fourth tpr_wb tree hung two clones of the completion gates there, 26 um from the buffer, at 60.5 ps of slew.
proc clocks_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set taps {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [input_net [$driver getInst]] ne "NULL" && [on_free_clock $net] &&
      ![clocks_macro $net]} {
    lappend taps [list $net {*}[[$driver getInst] getLocation]]
  }
}
set reach [ord::microns_to_dbu $::env(CTS_TAP_REACH)]
set tap_tolerance $::env(CTS_TAP_TOLERANCE)
set max_slew $::env(CTS_MAX_SLEW)
set tap_slew [expr {0.9 * $max_slew}]
set retapped 0
set resized 0
set tap_drivers 0
set undone 0
set refused {}
for {set round 0} {$round < 6} {incr round} {
  set arrivals {}
  set all {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_tree_sink $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      set gate [gate_of $net]
      if {[dict exists $port_clones $gate]} {
        dict lappend arrivals $gate $arrival
      }
    }
  }
  set target [mean $all]
  set tap_arrivals [dict create]
  foreach tap $taps {
    dict set tap_arrivals [lindex $tap 0] [net_arrival [lindex $tap 0]]
  }
  set added {}
  set moves {}
  set changed 0
  dict for {gate gate_arrivals} $arrivals {
    set offset [expr {[mean $gate_arrivals] - $target}]
    if {abs($offset) <= $tap_tolerance} {
      continue
    }
    set pin [clock_input $gate]
    set feed [$pin getNet]
    set feed_arrival [get_property [get_pins [$gate getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    lassign [$gate getLocation] x y
    set best NULL
    set best_offset $offset
    foreach tap $taps {
      lassign $tap net tap_x tap_y
      set tap_distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$tap_distance > $reach || $net eq $feed || [dict exists $refused $gate $net]} {
        continue
      }
      set new_offset [expr {$offset + [dict get $tap_arrivals $net] - $feed_arrival}]
      if {abs($new_offset) >= abs($best_offset) - $tap_tolerance} {
        continue
      }
      set count [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
      if {$count < 2 && [sink_count $net] + $count < $::env(CTS_TAP_FANOUT)} {
        set best $net
        set best_offset $new_offset
        set best_distance $tap_distance
      }
    }
    if {$best ne "NULL"} {
      $pin connect $best
      dict incr added $best
      dict lappend moves $best [list $best_distance $gate $pin $feed]
      incr changed
      incr retapped
    } elseif {$offset > 0 && [stronger_master $gate] ne "NULL"} {
      $gate swapMaster [stronger_master $gate]
      incr changed
      incr resized
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement

  # tapped nets held to the slew limit
  for {set pass 0} {$pass < 8 && [dict size $moves] > 0} {incr pass} {
    set fixed 0
    dict for {net net_moves} $moves {
      if {[net_slew $net] <= $tap_slew} {
        dict unset moves $net
        continue
      }
      set driver [[driver_of $net] getInst]
      if {[stronger_master $driver] ne "NULL"} {
        $driver swapMaster [stronger_master $driver]
        incr tap_drivers
      } else {
        set net_moves [lsort -real -decreasing -index 0 $net_moves]
        lassign [lindex $net_moves 0] distance gate pin feed
        $pin connect $feed
        dict set refused $gate $net 1
        dict set moves $net [lrange $net_moves 1 end]
        if {[llength [dict get $moves $net]] == 0} {
          dict unset moves $net
        }
        incr retapped -1
        incr undone
      }
      incr fixed
    }
    if {$fixed == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
puts "cts: $retapped port clock gate taps moved, $resized gates strengthened"
puts "cts: $tap_drivers tap drivers strengthened and $undone taps undone to hold the slew"

# clock buffers left without sinks
# Moving the clones to their taps empties the leaf nets and delay chains that fed them, which left 48
# buffers driving nothing in run 15's final database, each still a load on its parent net. Each is
# removed, and its parent in turn once that has nothing left to drive.
proc sinkless_clock_buffers {} {
  set buffers {}
  foreach net [[design_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || [sink_count $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [input_net [$driver getInst]] ne "NULL"} {
      lappend buffers [$driver getInst]
    }
  }
  return $buffers
}

set removed 0
for {set buffers [sinkless_clock_buffers]} {[llength $buffers] > 0} {set buffers [sinkless_clock_buffers]} {
  foreach buffer $buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
estimate_parasitics -placement
puts "cts: $removed clock buffers without sinks removed"

# port registers balanced as a group
# Port budgets count from the mean arrival of all registers, and every register on a port path, scan
# chain ends included, must lie within 5% of the period of it at every corner. The intake's free
# registers came 50 ps early in run 10, so each leaf net is judged by the port registers on it at the
# slow corner, after the clones have their taps. A late leaf gets a stronger clock gate, one
# size a round, and then a stronger leaf buffer. An early leaf gets a buffer ahead of its port
# registers. Taking port registers past their leaf buffer, or the buffer below a gate out, left the
# net above them at 120 to 360 ps of slew, so neither is done.
proc clock_means {} {
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [is_tree_sink $pin]} {
      dict lappend sums [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
    }
  }
  return [dict map {clock arrivals} $sums {mean $arrivals}]
}

proc port_offsets {port_clock_pins} {
  set means [clock_means]
  set offsets {}
  dict for {name pin} $port_clock_pins {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict set offsets $name [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
  }
  return $offsets
}

# A late leaf whose gate and driver are already the strongest takes its clock from the net above the buffer
# that feeds it, one buffer earlier, and that buffer goes once it drives nothing. The AXI4-Lite gate, whose
# output carries the generated clock, is never stepped up for a late leaf: it clocks every register that the
# offsets of its clock count from. Run 29's third tpr_wb tree left the AXI4-Lite port registers on a leaf
# 49 um from its driver at +65.2 ps with nothing stronger to give.
proc skip_level {inst} {
  set pin [clock_input $inst]
  if {$pin eq "NULL"} {
    return 0
  }
  set feed [$pin getNet]
  set feeder [driver_of $feed]
  if {$feeder eq "NULL" || ![string match BUF* [[[$feeder getInst] getMaster] getName]]} {
    return 0
  }
  set above [input_net [$feeder getInst]]
  if {$above eq "NULL" || [$above getSigType] ne "CLOCK"} {
    return 0
  }
  $pin connect $above
  if {[sink_count $feed] == 0} {
    odb::dbInst_destroy [$feeder getInst]
    odb::dbNet_destroy $feed
  }
  puts "cts: [$inst getName] takes its clock from [$above getName], one buffer earlier"
  return 1
}

# The budget is 5% of each clock's period, so a clock of twice the period (axi_clk) has twice the tolerance:
# run 29's third tpr_wb tree spent eight rounds on AXI4-Lite leaves at +65 ps, against 117.6 ps at sign-off.
set port_tolerance $::env(CTS_PORT_TOLERANCE)
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set shortest_period [tcl::mathfunc::min {*}[dict values $periods]]
set delayed 0
set strengthened 0
set skipped 0
for {set round 0} {$round < 8} {incr round} {
  set offsets [port_offsets $port_clock_pins]
  set leaves {}
  dict for {name offset} $offsets {
    set pin [dict get $port_clock_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$iterm getNet] [list $iterm $offset [get_name [lindex [get_property $pin clocks] 0]]]
  }
  set changed 0
  set gates_done {}
  dict for {net members} $leaves {
    set offset [mean [lmap member $members {lindex $member 1}]]
    set iterms [lmap member $members {lindex $member 0}]
    set tolerance [expr {$port_tolerance * [dict get $periods [lindex $members 0 2]] / $shortest_period}]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf_buffer [$driver getInst]
    if {$offset < -$tolerance} {
      set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
      set delayed_net [add_clock_buffer $sink_buffer clkbuf_port_$delayed $net [mean $xs] [mean $ys]]
      foreach iterm $iterms {
        $iterm connect $delayed_net
      }
      incr delayed
      incr changed
    } elseif {$offset > $tolerance} {
      set gate [gate_of $net]
      if {$gate ne "" && [dict exists $gates_done $gate]} {
        continue
      }
      if {$gate ne "" && ![dict exists $generated_gates $gate] && [stronger_master $gate] ne "NULL"} {
        $gate swapMaster [stronger_master $gate]
        dict set gates_done $gate 1
        incr strengthened
      } elseif {[stronger_master $leaf_buffer] ne "NULL"} {
        $leaf_buffer swapMaster [stronger_master $leaf_buffer]
        incr strengthened
      } elseif {[skip_level $leaf_buffer]} {
        incr skipped
      } else {
        continue
      }
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}
set offsets [dict values [port_offsets $port_clock_pins]]
puts [format "cts: port registers from %+.1f to %+.1f ps of the mean arrival at the slow corner" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts "cts: $delayed port buffers inserted, $strengthened drivers strengthened, $skipped leaves fed one buffer earlier"

# clock slew
# Every clock pin must see at most 60 ps at the typical corner once routed, and routed leaf nets read
# up to half as much again as this placement estimate. Each clock net is therefore held to
# CTS_MAX_SLEW at the slow corner, by a stronger driver where it is over.
# Legalizing the clones and the tree moved root buffers up to 15 um from the gates that drive them,
# which left gated nets of a single buffer at 50 to 61 ps, so the nets are judged on the legalized
# placement and legalized again after each pass.
proc clock_slews {} {
  set slews {}
  foreach net [[design_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL"} {
      continue
    }
    dict set slews $net [net_slew $net]
  }
  return $slews
}

# A net still over the limit with the strongest driver, whose loads lie further than a leaf's diameter from
# it, gets a buffer amid its loads, which then drive only the buffer's input through the long wire. The tree
# builder left run 28's tpr_wb with a BUFx24 of the pick clock 40 um from its 12 registers, whose 45.3 ps
# here became 60.5 ps at TT once routed.
proc loads_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
}

# A net that clocks port registers is left to its driver: the buffer would put them a stage after the rest.
set port_iterms {}
dict for {name pin} $port_clock_pins {
  dict set port_iterms [sta::sta_to_db_pin $pin] 1
}

proc drives_port_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::port_iterms $iterm]} {
      return 1
    }
  }
  return 0
}

set split_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set split 0
for {set pass 0} {$pass < 2} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    dict for {net slew} [clock_slews] {
      set driver [[driver_of $net] getInst]
      if {$slew <= $max_slew} {
        continue
      }
      if {[stronger_master $driver] ne "NULL"} {
        $driver swapMaster [stronger_master $driver]
        incr changed
        continue
      }
      lassign [loads_centre $net] x y
      if {[distance $driver $x $y] <= [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)] || [drives_port_register $net]} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set split_net [add_clock_buffer $split_buffer clkbuf_split_$split $net $x $y]
      foreach iterm $loads {
        $iterm connect $split_net
      }
      puts [format "cts: clock net %s at %.1f ps with the strongest driver, %.1f um from its %d loads: clkbuf_split_%d amid them" \
        [$net getName] $slew [ord::dbu_to_microns [distance $driver $x $y]] [llength $loads] $split]
      incr split
      incr changed
    }
    if {$changed == 0} {
      break
    }
    global_connect
    estimate_parasitics -placement
  }
}
puts "cts: $split clock nets given a buffer amid their loads"
set offsets [dict values [port_offsets $port_clock_pins]]
puts [format "cts: after the slew repair, port registers from %+.1f to %+.1f ps of the mean arrival at the slow corner" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set slews [clock_slews]
set over 0
dict for {net slew} $slews {
  if {$slew > $max_slew} {
    puts [format "cts: clock net %s at %.1f ps, above %s ps with the strongest driver" [$net getName] $slew $max_slew]
    incr over
  }
}
puts [format "cts: worst clock slew %.1f ps at the slow corner, %d of %d clock nets above %s ps" \
  [tcl::mathfunc::max {*}[dict values $slews]] $over [dict size $slews] $max_slew]

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks clk > $::env(REPORT_DIR)/cts_latency.rpt
report_corners "after the tree"
write_stage
