# expect: blocks the top's track
# a short M7 obstruction on the westernmost top track
/^ *LAYER M7 ;/a\     RECT  0.000 100.000 0.100 101.000 ;
