# expect: bank of channel 0 is N, expected FS
/u_sram RM_IHPSG13_2P_512x16_c2_bm_bist/s/( 104720 313740 ) FS ;/( 104720 313740 ) N ;/
