# expect: spare spare_gate_21: clock CLK not from the reg_clk port through buffers and inverters alone
s/ ( spare_gate_21 CLK )//
/^    - clk /s/ + USE SIGNAL ;/ ( spare_gate_21 CLK ) + USE SIGNAL ;/
