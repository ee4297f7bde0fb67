# file: tpr_ff.lib
# expect: tpr_ff.lib: in_valid[1] setup slack
# a leading 1 on each setup constraint of in_valid[1], which moves it by 100 ps or more
/^ *pin("in_valid\[1\]") {$/,/^    }$/{
  /timing_type : setup_rising/,/^      }$/s/values("\(-\{0,1\}\)/values("\11/
}
