# file: tpr_ss_early.lib
# from: tpr_ss.lib
# expect: tpr_ss_early.lib: outputs off flat hold timing
# the late model under the early model's name, which times hold at the outputs on the latest clock-to-output
s/^library (\(.*\)_ss)/library (\1_ss_early)/
