# expect: spare spare_16_inv_0: not on a row site
/^    - spare_16_inv_0 /s/( 1963680 718200 )/( 1963680 718300 )/
