# expect: spare spare_03_flop_0: clocked through a clock gate
s/ ( spare_03_flop_0 CLK )//
/^    - gated_clk /s/ + USE SIGNAL ;/ ( spare_03_flop_0 CLK ) + USE SIGNAL ;/
