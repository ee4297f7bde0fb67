source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
read_built_constraints
free_scan_enable
hold_apart_from_generated_clocks
estimate_parasitics -placement
report_corners "before repair"

# slew, capacitance and fanout on the nets that the tree and placement left
repair_electrical

# setup, then hold at both corners
# The hold margin covers the change from estimated to extracted parasitics at the fast corner.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
use_delay_cells_for_hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "after repair"
report_worst_paths $::env(REPORT_DIR)/repair_paths.rpt 5
report_vt_share
report_design_area
write_stage
