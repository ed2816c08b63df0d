# expect: port ev_therm[0] is not on the south edge
/- ev_therm\[0\] /s/+ FIXED ( \([0-9]*\) 360 )/+ FIXED ( \1 1326420 )/
