# expect: 1 cells within 20 um of bank 0
s/- u_chain0_first sg13g2_sdfrbpq_1 + PLACED ( [0-9]* [0-9]* )/- u_chain0_first sg13g2_sdfrbpq_1 + PLACED ( 96000 302400 )/
