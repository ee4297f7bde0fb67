# file: tpr_ss.lib
# expect: tpr_ss.lib: port in_ready of the netlist is missing
/^    pin("in_ready") {$/,/^    }$/d
