# sta -no_init -no_splash -exit scripts/check_model.tcl, run by scripts/check_model for one side of one corner
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {PLATFORM_DIR CORNERS MODEL_SIDE CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(MODEL_SIDE)

# anything that a step reports as a warning or an error stops the session
proc strictly {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "$what: $message"
  }
  set warnings [regexp -all -line {^(\[(WARNING|ERROR) STA-[0-9]+\]|(Warning|Error):? [0-9]+\M)} $log]
  if {$warnings > 0} {
    fail "$what gave $warnings warnings"
  }
}

# libraries of the corner, read as the flow reads them
# read_lef and set_thread_count belong to openroad, and the netlist needs no LEF.
proc read_lef {file} {}
proc set_thread_count {count} {}
if {[catch {source [file join [file dirname [info script]] .. flow corners.tcl]} message]} {
  fail "libraries of $::env(CORNERS): $message"
}

# design
# The netlist is read leniently, because its well taps have no Liberty and become black boxes.
if {$side eq "model"} {
  strictly "late model $::env(CHECK_MODEL)" {read_liberty -max $::env(CHECK_MODEL)}
  strictly "early model $::env(CHECK_MODEL_EARLY)" {read_liberty -min $::env(CHECK_MODEL_EARLY)}
  strictly "wrapper $::env(CHECK_NETLIST)" {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
  }
} elseif {$side eq "flat"} {
  if {[catch {read_verilog $::env(CHECK_NETLIST); link_design $::env(CHECK_TOP)} linked] || !$linked} {
    fail "netlist $::env(CHECK_NETLIST) does not link: $linked"
  }
} else {
  fail "MODEL_SIDE is $side, not flat or model"
}

# constraints and parasitics
strictly "constraints $::env(CHECK_SDC)" {read_sdc $::env(CHECK_SDC)}
set_propagated_clock [all_clocks]

# The models carry the block's derates, so their own arcs are timed at a derate of 1.0, as at the top.
if {$side eq "model"} {
  set cell [get_property [get_cells model] ref_name]
  set models [get_lib_cells */$cell]
  if {[llength $models] != 2} {
    fail "expected the cell $cell in a late and an early model, found [llength $models]"
  }
  foreach timing {-early -late} {
    set_timing_derate $timing -cell_delay 1.0 $models
  }
}
if {$side eq "flat"} {
  strictly "parasitics $::env(CHECK_SPEF)" {read_spef $::env(CHECK_SPEF)}
  report_parasitic_annotation
}

# worst setup and hold slack of the paths from each input and to each output
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $::env(CHECK_SLACKS) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  incr count
  if {$name in $clock_ports} {
    puts $file "port $name clock none none"
    continue
  }
  set worst {max none min none}
  set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $from_or_to $port -path_delay min_max -group_path_count 1] {
    set slack [get_property $end slack]
    set check [$end min_max]
    if {[dict get $worst $check] eq "none" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
  set values {}
  foreach check {max min} {
    set slack [dict get $worst $check]
    lappend values [expr {$slack eq "none" ? "none" : [format %.3f $slack]}]
  }
  puts $file "port $name $direction [join $values]"
}
puts $file "ports $count"
close $file
puts "slacks: $count ports"
