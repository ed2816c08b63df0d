# expect: spare spare_12_flop_0 clocked from the clk port, ahead of its region
s/ ( spare_12_flop_0 CLK )//
/^    - clk ( PIN clk )/s/ ( PIN clk )/ ( PIN clk ) ( spare_12_flop_0 CLK )/
