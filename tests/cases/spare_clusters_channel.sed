# a cell 244 um from the nearest cluster, in the channel between bank columns 0 and 1
/^    - u_gate /s/( 1000320 1200060 )/( 540000 350000 )/
