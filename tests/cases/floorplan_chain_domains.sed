# expect: scan chain 0 holds flops of clocks ['clk', 'reg_clk']
s/ ( u_chain0_last CLK )//
/- reg_clk ( PIN reg_clk )/s/( PIN reg_clk )/( PIN reg_clk ) ( u_chain0_last CLK )/
