# expect: cell spare_25_inv_0 is named as a spare but not specified
/^END COMPONENTS/i\    - spare_25_inv_0 sg13g2_inv_1 + FIXED ( 1000320 1228500 ) N ;
