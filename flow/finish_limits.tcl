# The ECO places its slew buffers on estimated wires, so the routed and extracted nets are judged here
# at every corner of the session, ahead of sign-off.
set slew_over [sta::max_slew_violation_count]
set capacitance_over [sta::max_capacitance_violation_count]
if {$slew_over > 0 || $capacitance_over > 0} {
  fail "$slew_over pins over their slew limit and $capacitance_over over their capacitance limit"
}
puts "finish: no pin over its slew or capacitance limit at [join $corners {, }]"
