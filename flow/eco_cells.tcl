# The ECO stages' cell handling: a record of the cells and nets as routed, and after a repair, legalization of
# the new and resized cells alone with every other cell locked where it was routed, so that its wires stay
# valid, and the wires taken out of every net on a changed cell and every net whose pins changed, which the
# ECO route routes again. Sourced by eco.tcl and eco_hold.tcl.

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_record_cells {} {
  set cells {}
  foreach inst [[design_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[design_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

proc eco_legalize_and_unroute {before title} {
  set block [design_block]
  set cells [dict get $before cells]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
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
  puts "$title: [llength $changed] new or resized cells, [expr {[dict size $cells] - [llength [$block getInsts]] + [llength $changed]}] cells removed or replaced"

  # nets on a changed cell, and nets that gained or lost a pin
  # A net that a removed buffer merges into another keeps its wire on unchanged cells, and that wire
  # reaches none of the pins that it gained, an open that the router would not see.
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set on_cells [dict size $touched]
  set nets [dict get $before nets]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$title: [dict size $touched] nets to route again, $on_cells on changed cells and [expr {[dict size $touched] - $on_cells}] with other pins"
}

# After repair_timing -hold the timer can keep a path as it was before one of the repair's own undone
# edits: run 25's ECO read u_intake.patch_accepted[0] at +20.9 ps of hold at FF where the database held
# -14.7 ps. Timing is therefore read again from the parasitics before any decision on it.
proc eco_refresh_timing {spef} {
  estimate_parasitics -global_routing
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Each hold miss that the repair leaves gets a delay cell at the endpoint's own pin, which delays no other
# path, the smallest that mends it. An endpoint whose setup slack at SS is below ECO_MEND_SETUP keeps its
# miss and is reported: the slowest delay cell took 126 ps at SS in run 25. A session without the slow
# corner reads that slack from the file that the ECO stage writes, and a session with it writes the file.
proc eco_mend_hold {spef tight_file title} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set margin $::env(ECO_HOLD_MARGIN)
  eco_refresh_timing $spef
  report_corners "$title: after the repair, timed again"
  set tight [expr {"slow" in $::corners ? [eco_tight_setup] : [eco_read_tight_setup $tight_file]}]

  set mends {}
  set kept {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[dict exists $mends $name] || $name in $kept} {
      continue
    }
    if {[dict exists $tight $name]} {
      puts [format "%s: %s keeps a hold miss of %.1f ps, with %.1f ps of setup at SS" $title $name \
        [get_property $path slack] [dict get $tight $name]]
      lappend kept $name
      continue
    }
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net]
    dict set mends $name [list $pin [get_full_name $buffer] 0]
  }

  # the next larger cell where a miss remains
  for {set round 1} {$round < [llength $cells]} {incr round} {
    eco_refresh_timing $spef
    set short 0
    dict for {name mend} $mends {
      lassign $mend pin buffer index
      if {[get_property $pin slack_min] >= $margin || $index == [llength $cells] - 1} {
        continue
      }
      incr index
      replace_cell $buffer [lindex $cells $index]
      dict set mends $name [list $pin $buffer $index]
      incr short
    }
    if {$short == 0} {
      break
    }
  }
  eco_refresh_timing $spef
  dict for {name mend} $mends {
    lassign $mend pin buffer index
    puts [format "%s: %s mended with %s, hold %.1f ps" $title $name [lindex $cells $index] [get_property $pin slack_min]]
  }
  puts "$title: [dict size $mends] hold misses mended at their pins, [llength $kept] kept for want of setup"
  report_corners "$title: after the mending"
  if {"slow" in $::corners} {
    eco_write_tight_setup [eco_tight_setup] $tight_file
  }
}

# endpoints whose setup slack at SS leaves no room for a delay cell
proc eco_tight_setup {} {
  set tight {}
  set limit $::env(ECO_MEND_SETUP)
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $limit -group_path_count 100000 \
                  -endpoint_path_count 1] {
    dict set tight [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $tight
}

proc eco_write_tight_setup {tight file} {
  set out [open $file w]
  dict for {name slack} $tight {
    puts $out [list $name $slack]
  }
  close $out
}

proc eco_read_tight_setup {file} {
  if {![file exists $file]} {
    fail "$file is missing: the ECO stage writes it"
  }
  set in [open $file]
  set tight {}
  foreach line [split [read $in] \n] {
    if {$line ne ""} {
      dict set tight [lindex $line 0] [lindex $line 1]
    }
  }
  close $in
  return $tight
}
