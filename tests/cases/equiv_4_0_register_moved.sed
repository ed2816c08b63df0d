# the TAIL register of the reference at address 9
s/^\(  localparam \[9:0\] TAIL *= \)10'h005;/\110'h009;/
