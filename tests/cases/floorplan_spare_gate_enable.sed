# expect: spare spare_gate_2: GATE not tied low by its own tie-low cell
s/ ( spare_gate_2 GATE )//
/^END NETS/i\    - spare_gate_2_open ( spare_gate_2_tiehi L_HI ) ( spare_gate_2 GATE ) + USE SIGNAL ;
