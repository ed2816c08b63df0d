# the change of used_spares.json: spare_12_nor2_0 takes the flop's output and drives its D
s/ ( spare_12_nor2_0 A )//
s/ ( spare_12_flop_0 D )//
/^    - spare_12_flop_0_scan /s/ + USE SIGNAL ;/ ( spare_12_nor2_0 A ) + USE SIGNAL ;/
/^END NETS/i\    - spare_12_taken ( spare_12_nor2_0 Y ) ( spare_12_flop_0 D ) ( u_gate GATE ) + USE SIGNAL ;
