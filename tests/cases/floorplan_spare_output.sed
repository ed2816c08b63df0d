# expect: spare spare_12_nand2_0: output Y connected
/^END NETS/i\    - spare_12_used ( spare_12_nand2_0 Y ) ( u_gate GATE ) + USE SIGNAL ;
