# file: tpr_ss_early.lib
# expect: tpr_ss_early.lib: cl_valid[3] rising_edge cell_rise is above the late model's
# a leading 9 on every clock-to-output delay of cl_valid[3] in the early model
/^ *pin("cl_valid\[3\]") {$/,/^    }$/{
  /^ *cell_\(rise\|fall\)(/,/^ *values(/{
    /^ *values(/s/\([",]\)\([0-9]\)/\19\2/g
  }
}
