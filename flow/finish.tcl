source [file join [file dirname [info script]] corners.tcl]

read_db $::env(IN_DB)
set block [design_block]

# filler in every gap of every row, beside the taps
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

set row_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + [$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  fail [format "rows not filled: %.3f um2 of cells in %.3f um2 of rows" \
    [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}] [expr {$row_area / pow([$block getDbUnitsPerMicron], 2)}]]
}
puts "fill: every row site taken"

# final database, DEF and netlist, written before extraction
set final [file rootname $::env(OUT_DB)]
file mkdir [file dirname $final]
write_stage
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v

# timing on extracted parasitics, annotated to each corner
set_wire_parasitics
read_built_constraints
write_sdc -no_timestamp $final.sdc
hold_apart_from_generated_clocks
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner $corners {
  read_spef -corner $corner $final.spef
}
report_corners "routed and extracted"
report_worst_paths $::env(REPORT_DIR)/final_paths.rpt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join [file dirname [info script]] finish_limits.tcl]
report_clock_skew -setup
report_clock_skew -hold
report_vt_share
report_design_area
