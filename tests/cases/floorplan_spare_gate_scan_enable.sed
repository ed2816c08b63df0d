# expect: spare spare_gate_5: SCE not from scan_en
s/ ( spare_gate_5 SCE )//
