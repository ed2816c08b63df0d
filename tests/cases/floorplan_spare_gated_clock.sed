# expect: spare spare_03_flop_0: clock not from its spare gate spare_gate_03 through buffers and inverters alone
s/ ( spare_03_flop_0 CLK )//
/^    - gated_clk /s/ + USE SIGNAL ;/ ( spare_03_flop_0 CLK ) + USE SIGNAL ;/
