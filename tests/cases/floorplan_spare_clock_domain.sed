# expect: spare spare_21_flop_0: clock not from the reg_clk port through buffers and inverters alone
s/ ( spare_21_flop_0 CLK )//
/^    - clk /s/ + USE SIGNAL ;/ ( spare_21_flop_0 CLK ) + USE SIGNAL ;/
