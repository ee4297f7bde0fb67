set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners

# the common setup reads each slow view without a corner, so every read is given here to each corner,
# the slow view to slow and its FF twin to fast; the macro views are typical only and serve both
rename read_liberty read_liberty_at_corner
proc read_liberty {file} {
  foreach corner $::corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    read_liberty_at_corner -corner $corner [string map [list _SS_ _${process}_] $file]
  }
}
source [file join [file dirname [info script]] setup.tcl]
rename read_liberty {}
rename read_liberty_at_corner read_liberty

# wire estimates, with the clock on M5 where its tree is routed
proc set_wire_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Slew and capacitance are repaired to the Liberty limits that sign-off applies, at every corner the
# session holds, less a margin: run 08 estimated its long placement-buffer nets under 320 ps and
# measured them up to 384 ps once extracted.
proc repair_electrical {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

# the constraints once the tree is built, so that port budgets count from its mean arrival
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Shift paths are timed in the flow too: with scan_en free, the chains get hold repair at both corners,
# which the functional mode's case analysis would hide. The enable itself switches at the shift clock's
# period, so its setup at the functional period is left out.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# With two corners loaded, a generated clock takes the slow corner's latency up to its gate at the fast
# corner too, which shows hold misses that do not exist. Hold on generated clocks is therefore left out
# of sessions with several corners and repaired in a session of the fast corner alone.
proc hold_apart_from_generated_clocks {} {
  if {[llength $::corners] < 2} {
    return
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      set_false_path -hold -from $clock
      set_false_path -hold -to $clock
    }
  }
}

# Hold repair may use the kit's delay cells, which the dont-use list bars only for their drive name;
# one delay cell stands in for several buffers, which took the hold cells from 3,300 to 450.
proc use_delay_cells_for_hold {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

proc report_corners {title} {
  puts "== $title"
  foreach corner $::corners {
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts "$corner $label worst slack $slack"
    }
  }
  report_tns
  report_tns -min
}

proc report_worst_paths {file count} {
  set channel [open $file w]
  close $channel
  foreach corner $::corners {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count $count -fields {slew cap fanout} \
        -format full_clock_expanded >> $file
    }
  }
}

# threshold flavours among the logic cells, as the SLVT share is capped
proc report_vt_share {} {
  set counts {SL 0 L 0 R 0}
  set total 0
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  dict for {flavour count} $counts {
    puts [format "vt: %-2s %6d cells %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
}
