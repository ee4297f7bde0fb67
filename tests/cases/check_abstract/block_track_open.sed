# expect: is not obstructed over the die's height
# M7 left open over the whole block
/^ *LAYER M7 ;/,/^ *LAYER M8 ;/{/RECT/d}
