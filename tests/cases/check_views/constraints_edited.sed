# file: tpr_func.sdc
# expect: tpr_func.sdc differs from constraints/func.sdc
$a\
set_false_path -from [get_ports rst_n]
