# expect: spare spare_gate_08_tiehi: over 30 um from its gate
/^    - spare_gate_08_tiehi /s/( 157440 721980 )/( 205440 721980 )/
