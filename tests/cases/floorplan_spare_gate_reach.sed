# expect: spare spare_gate_0_tiehi: over 30 um from its gate
/^    - spare_gate_0_tiehi /s/( 244320 721980 )/( 292320 721980 )/
