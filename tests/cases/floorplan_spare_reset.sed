# expect: spare spare_21_flop_0: reset RESET_B not from the reg_clk domain's synchronized reset
s/ ( spare_21_flop_0 RESET_B )//
/^    - rst_n /s/ + USE SIGNAL ;/ ( spare_21_flop_0 RESET_B ) + USE SIGNAL ;/
