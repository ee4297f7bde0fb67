# file: tpr_ff.lib
# expect: tpr_ff.lib: pin in_ready of the netlist is missing
/^    pin("in_ready") {$/,/^    }$/d
