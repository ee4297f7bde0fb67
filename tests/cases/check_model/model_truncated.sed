# file: tpr_tt.lib
# expect: model timing at TT failed
$d
