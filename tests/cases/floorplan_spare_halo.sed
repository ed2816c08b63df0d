# expect: spare spare_14_inv_1: within 20 um of a bank
/^    - spare_14_inv_1 /s/( [0-9]* [0-9]* ) [NFS]* ;/( 1400160 544320 ) FS ;/
