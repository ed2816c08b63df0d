# expect: spare spare_04_flop_0: scan output Q drives no scan input or scan_out port
s/ ( spare_04_flop_0 Q )//
