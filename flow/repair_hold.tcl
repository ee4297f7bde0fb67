source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
read_built_constraints
free_scan_enable

# The macros' write-data pins lose the most hold between placement estimates and extracted parasitics
# (up to 35 ps in run 08, against 22 ps at any other endpoint), and their views are typical only, so
# this repair alone derates the macros' hold checks. Every input of these views has a 50 ps hold time.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
if {[llength $macro_cells] == 0} {
  fail "no macro views to derate"
}
set_timing_derate -early $::env(SRAM_HOLD_DERATE) -cell_check $macro_cells

estimate_parasitics -placement
report_corners "before hold repair"

# hold at this corner alone, generated clocks included
use_delay_cells_for_hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "after hold repair"
report_worst_paths $::env(REPORT_DIR)/repair_hold_paths.rpt 5
report_design_area
write_stage
