# file: tpr_tt.lib
# expect: output ord_valid[0] has no rising_edge arc from clk
/^ *pin("ord_valid\[0\]") {$/,/^ *pin(/s/timing_type : rising_edge/timing_type : falling_edge/
