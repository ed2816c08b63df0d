# expect: spare spare_12_flop_0: scan input SCD open
s/ ( spare_12_flop_0 SCD )//
