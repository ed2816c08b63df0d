# expect: spare spare_15_buf4_0: is sg13g2_buf_2, expected sg13g2_buf_4
s/- spare_15_buf4_0 sg13g2_buf_4 /- spare_15_buf4_0 sg13g2_buf_2 /
