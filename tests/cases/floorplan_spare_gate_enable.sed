# expect: spare spare_gate_13: GATE not tied low by its own tie-low cell
s/ ( spare_gate_13 GATE )//
/^END NETS/i\    - spare_gate_13_open ( spare_gate_13_tiehi L_HI ) ( spare_gate_13 GATE ) + USE SIGNAL ;
