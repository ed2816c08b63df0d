# expect: channels 0, 2, 4, 6 do not form the lower bank row
/u_sram RM_IHPSG13_2P_512x16_c2_bm_bist/s/( 602000 313740 ) FS ;/( 602000 910980 ) FS ;/
