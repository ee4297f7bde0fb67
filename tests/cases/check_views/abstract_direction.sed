# file: tpr.lef
# expect: abstract: pin in_ready is input
/^  PIN in_ready$/,/^  END in_ready$/s/DIRECTION OUTPUT/DIRECTION INPUT/
