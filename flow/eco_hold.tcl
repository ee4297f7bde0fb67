source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

# Hold on the routed database again, with hold on generated clocks and the shift mode's port budgets beside
# the functional ones. The ECO's own session leaves hold on generated clocks out, and no session of the
# flow timed the shift mode's budgets: every data port at 0 ps of hold from the mean clock arrival at the
# registers, the AXI4-Lite ports included, which the functional mode times on axi_clk. Run 14's sign-off
# missed hold in shift mode at FF by 1.4 ps from s_axil_aresetn to axil_rst_n. The added budgets constrain
# hold only. The pass runs at the fast corner alone (ECO_HOLD_CORNERS), where a generated clock's latency is
# that corner's own, so it repairs only the hold misses that the sign-off sees. Setup at SS is judged again
# on the routed wires by the finishing stage and by the sign-off.
read_db $::env(IN_DB)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_built_constraints
free_scan_enable
set shift_arrival [at_mean_arrival clk]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$shift_arrival -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift_arrival -min 0 -add_delay [all_outputs]

# the routed nets' wires as extracted by flow/extract.tcl, and the global routes of the nets that the ECO left unrouted
set eco_dir [file rootname $::env(OUT_DB)]
file mkdir $eco_dir
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $eco_dir/before.spef
}
report_corners "after the ECO's repair, before its hold pass"

set before [eco_record_cells]
global_route -start_incremental
use_delay_cells_for_hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_mend_hold $eco_dir/before.spef [file rootname $::env(IN_DB)]/tight_setup.txt eco_hold
eco_legalize_and_unroute $before eco_hold
# The ECO route takes out every wire and routes the whole block again from these guides, and its detailed
# routing clears a few overflowing gcells (run 24's hold pass left two on M3), so congestion is reported
# here rather than stopping the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/eco_hold_congestion.rpt
report_design_area
write_stage
