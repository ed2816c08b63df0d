# expect: spare spare_07_xor2_0: input A not tied low by its own group
s/ ( spare_07_xor2_0 A )//
/^    - spare_08_tielo_1_net /s/ + USE SIGNAL ;/ ( spare_07_xor2_0 A ) + USE SIGNAL ;/
