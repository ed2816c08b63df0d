# expect: spare spare_gate_08: GCLK clocks u_chain0_first, not one of its spare flops
s/ ( u_chain0_first CLK )//
/^    - spare_gate_08_clock /s/ + USE CLOCK ;/ ( u_chain0_first CLK ) + USE CLOCK ;/
