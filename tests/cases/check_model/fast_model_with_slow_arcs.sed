# file: tpr_ff.lib
# from: tpr_ss.lib
# expect: tpr_ff.lib: outputs off flat setup timing
# the slow model under the fast model's name, as a session with both corners loaded would write it
s/^library (\(.*\)_ss)/library (\1_ff)/
