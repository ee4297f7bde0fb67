# file: tpr_ff.lib
# expect: input in_valid[1] has no hold_rising arc from clk
/^ *pin("in_valid\[1\]") {$/,/^ *pin(/s/timing_type : hold_rising/timing_type : hold_falling/
