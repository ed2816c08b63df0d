# expect: spare spare_09_flop_0: in the channel between bank columns 0 and 1
/^    - spare_09_flop_0 /s/( 341760 721980 ) N/( 555360 423360 ) FS/
