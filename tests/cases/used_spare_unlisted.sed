# expect: spare spare_12_nand2_0: input A not tied low by its own group
s/ ( spare_12_nand2_0 A )//
/^    - spare_12_flop_0_scan /s/ + USE SIGNAL ;/ ( spare_12_nand2_0 A ) + USE SIGNAL ;/
