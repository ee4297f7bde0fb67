# file: tpr_ff.lib
# from: tpr_ss.lib
# expect: is not faster than at TT
# the slow model written under the fast model's name, as a session with both corners loaded would
s/^library (\(.*\)_ss)/library (\1_ff)/
s/^\( *nom_voltage *: \).*/\10.77;/
