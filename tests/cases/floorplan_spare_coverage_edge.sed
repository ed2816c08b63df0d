# expect: 1 cell beside the outer bank columns lies over 300 um from the nearest spare cluster
/^    - spare_23_/d
/^    - u_gate /s/( 1000320 1200060 )/( 20160 400680 )/
