# file: tpr_tt.lib
# expect: tpr_tt.lib: cl_valid[3] setup slack
# every delay from 200 to 999 ps in the clock-to-output tables of cl_valid[3] taken 100 ps down
/^ *pin("cl_valid\[3\]") {$/,/^    }$/{
  /^ *cell_\(rise\|fall\)(/,/^ *values(/{
    s/\([",]\)2\([0-9][0-9]\.\)/\11\2/g
    s/\([",]\)3\([0-9][0-9]\.\)/\12\2/g
    s/\([",]\)4\([0-9][0-9]\.\)/\13\2/g
    s/\([",]\)5\([0-9][0-9]\.\)/\14\2/g
    s/\([",]\)6\([0-9][0-9]\.\)/\15\2/g
    s/\([",]\)7\([0-9][0-9]\.\)/\16\2/g
    s/\([",]\)8\([0-9][0-9]\.\)/\17\2/g
    s/\([",]\)9\([0-9][0-9]\.\)/\18\2/g
  }
}
