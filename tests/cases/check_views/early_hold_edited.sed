# file: tpr_tt_early.lib
# expect: tpr_tt_early.lib: in_valid[1] hold_rising arc differs from the late model's
# a leading 1 on each hold constraint of in_valid[1] in the early model alone
/^ *pin("in_valid\[1\]") {$/,/^    }$/{
  /timing_type : hold_rising/,/^      }$/s/values("\(-\{0,1\}\)/values("\11/
}
