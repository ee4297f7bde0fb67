source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_cells.tcl]

read_db $::env(IN_DB)
set block [design_block]
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_built_constraints
free_scan_enable
hold_apart_from_generated_clocks

# timing on the routed wires
set eco_dir [file rootname $::env(OUT_DB)]
file mkdir $eco_dir
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/before.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/before.spef
}
report_corners "routed, before the ECO"

# cells as routed
set before [eco_record_cells]

# repair
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
use_delay_cells_for_hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

eco_legalize_and_unroute $before eco
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
report_design_area
write_stage
