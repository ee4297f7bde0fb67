# file: tpr_ss.spef
# expect: tpr_ss.spef: pin
/^\*PORTS/{n;d}
