# expect: spare spare_rf_mux2_3: PLACED, not FIXED
/^    - spare_rf_mux2_3 /s/+ FIXED/+ PLACED/
