# file: tpr_tt.lib
# expect: library
s/^library (\(.*\)_tt)/library (\1_typical)/
