# expect: bank of channel 0 has no placement blockage
/- PLACEMENT RECT ( 84720 293740 ) ( 527330 553510 ) ;/d
