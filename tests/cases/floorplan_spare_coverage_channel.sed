# expect: 1 cell in the channels lies over 300 um from the nearest spare cluster
/^    - u_gate /s/( 1000320 1200060 )/( 540000 423360 )/
/^    - spare_10_/d
