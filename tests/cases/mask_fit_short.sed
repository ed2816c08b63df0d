# expect: spare_rf holds 15 mux2, the flow makes 16
/ spare_rf_mux2_15 (/,/;/d
