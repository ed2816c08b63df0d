# expect: spare spare_05_flop_0: clock not from its spare gate spare_gate_05 through buffers and inverters alone
s/ ( spare_05_flop_0 CLK )//
/^    - clk /s/ + USE SIGNAL ;/ ( spare_05_flop_0 CLK ) + USE SIGNAL ;/
