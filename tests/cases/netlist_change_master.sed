# expect: _29089_ is sg13g2_a21oi_2, expected sg13g2_a21oi_1
s/^ sg13g2_a21oi_1 _29089_ (/ sg13g2_a21oi_2 _29089_ (/
