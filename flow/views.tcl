source [file join [file dirname [info script]] corners.tcl]

if {[llength $corners] != 1} {
  fail "views are written in a session of one corner, not $corners"
}
set view $::env(VIEW)
read_db $::env(IN_DB)
set block [design_block]
set top [$block getName]
set views $::env(VIEWS_DIR)
file mkdir $views

# abstract
# The routing layers are closed over the whole block, except that every top-owned M7 track stays open. The
# block's database obstructs those tracks, so each obstruction is opened by the layer's spacing on both
# sides, which lets the top route a minimum-width wire down its middle.
if {$view eq "abstract"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set spacing [$m7 getSpacing]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend open [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
  }
  if {[llength $open] == 0} {
    fail "no M7 obstruction in $::env(IN_DB), so the top's tracks are unknown"
  }
  set open [lsort -integer -index 0 $open]
  set die [$block getDieArea]
  set strips {}
  set x [$die xMin]
  foreach interval $open {
    lassign $interval low high
    if {$low > $x} {
      lappend strips [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} {
    lappend strips [list $x [$die xMax]]
  }

  set bloated $::env(REPORT_DIR)/${top}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  set file [open $bloated]
  set lines [split [read $file] \n]
  close $file
  file delete $bloated

  set abstract {}
  set in_obstruction 0
  set layer ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M7"} {
        lappend abstract $line
        foreach strip $strips {
          lassign $strip low high
          lappend abstract [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $low] \
            [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns $high] [ord::dbu_to_microns [$die yMax]]]
        }
        incr replaced
        continue
      }
    } elseif {$in_obstruction && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend abstract $line
  }
  if {$replaced != 1} {
    fail "abstract: expected one M7 obstruction, found $replaced"
  }
  set file [open $views/$top.lef w]
  puts -nonewline $file [join $abstract \n]
  close $file
  puts "abstract: M7 closed in [llength $strips] strips around [llength $open] open top tracks"
  exit
}

# constraints for the model
# The model would count the clock port's driving cell into every arc, which makes hold at the top look
# better than it is, so the driving cells are left out. It also gives no arc to a port of a clock that is
# generated inside the block, so axi_clk is left out too and its registers are timed on clk through their
# gate. Their arcs are then relative to clk, and the top gives them the two-cycle relation of axi_clk.
# The port budgets are counted from the clock's edge at its pin, as the model's arcs are. write_timing_model
# does not use them (run 24's models are the same either way), but the derates would move the latency of the
# register that at_mean_arrival counts from, and with it every slack measured below.
set file [open $::env(FUNC_SDC)]
set constraints [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set generated [regsub -all -line {^\s*create_generated_clock\s(?:[^\n]*\\\n)*[^\n]*$} $constraints {} constraints]
regsub -all {\maxi_clk\M} $constraints clk constraints
set budgets [regsub -all {\[at_mean_arrival\s+(\w+)\]} $constraints {[list -clock \1]} constraints]
if {$drivers == 0 || [string match *set_driving_cell* $constraints]} {
  fail "$::env(FUNC_SDC): set_driving_cell not found on a line of its own"
}
if {$generated != 1 || [string match *create_generated_clock* $constraints]} {
  fail "$::env(FUNC_SDC): expected one create_generated_clock, for axi_clk, found $generated"
}
if {$budgets == 0 || [string match *at_mean_arrival* $constraints]} {
  fail "$::env(FUNC_SDC): port budgets not counted from at_mean_arrival of a clock"
}
set model_sdc $::env(REPORT_DIR)/${top}_model_$view.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file

# parasitics
# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$view.spef

# The parasitics are read after the constraints, because a port load set after a SPEF is timed only once
# the SPEF is read again.
read_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef $views/${top}_$view.spef
report_parasitic_annotation

# port timing for the model
# Each port is timed with the derates and without them before the model is written: written first, the model
# left the timer without the outputs' loads, and run 26's in_ready then read 16.3 ps early at SS, its 15.5 ps
# of wire to the pin left out. Each output's load from the constraints is kept beside its arrivals, so that
# flow/model_derates.py can set every clock-to-output table to the measured arrival at that load. The
# model's own table misses the delay of the wire from the last cell to the pin, which it counts as pin
# capacitance, and was 3.5 ps early at in_ready at SS in run 26. An input that reaches no endpoint, unread or
# held by case analysis, still reports a slack, so it is measured as untimed.
proc port_timing {} {
  set timing {}
  foreach port [all_inputs -no_clocks] {
    set endpoints [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        set slack [get_property $port slack_${side}_$edge]
        dict set timing [get_full_name $port] $check $edge [expr {[llength $endpoints] ? $slack : "none"}]
      }
    }
  }
  foreach port [all_outputs] {
    set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    foreach edge {rise fall} {
      dict set timing [get_full_name $port] load $edge $load
      foreach {check side} {late max early min} {
        set arrival none
        foreach end [find_timing_paths -to $port -path_delay ${side}_$edge] {
          set time [get_property [lindex [get_property $end points] end] arrival]
          if {$arrival eq "none" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
          }
        }
        dict set timing [get_full_name $port] $check $edge $arrival
      }
    }
  }
  return $timing
}

set derated [port_timing]
unset_timing_derate
set raw [port_timing]

set model $::env(REPORT_DIR)/${top}_model_$view
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $top $model.lib

set file [open $model.derates w]
puts $file "port check edge derated raw"
dict for {port checks} $derated {
  dict for {check edges} $checks {
    dict for {edge value} $edges {
      puts $file "$port $check $edge $value [dict get $raw $port $check $edge]"
    }
  }
}
close $file
puts "model: [dict size $derated] ports timed with and without derates"
