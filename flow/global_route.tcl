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
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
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

# antennas
repair_antennas -iterations 5
check_antennas -report_file $::env(REPORT_DIR)/global_route_antennas.rpt

estimate_parasitics -global_routing
report_corners "after repair on global routes"
report_worst_paths $::env(REPORT_DIR)/global_route_paths.rpt 5
report_vt_share
report_design_area
write_stage
