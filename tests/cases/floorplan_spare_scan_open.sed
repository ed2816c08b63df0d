# expect: spare spare_10_flop_0: scan input SCD open
s/ ( spare_10_flop_0 SCD )//
