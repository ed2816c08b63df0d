# expect: spare spare_00_flop_0: scan enable SCE not from scan_en
s/ ( spare_00_flop_0 SCE )//
