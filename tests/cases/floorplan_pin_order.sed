# expect: event pins of channel 1 are not east of channel 0's
/- ev_valid\[0\] /s/+ FIXED ( [0-9]* 360 )/+ FIXED ( 520000 360 )/
