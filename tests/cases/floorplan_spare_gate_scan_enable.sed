# expect: spare spare_gate_17: SCE not from scan_en
s/ ( spare_gate_17 SCE )//
