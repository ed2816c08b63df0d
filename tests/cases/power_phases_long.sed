s/^frame 0: last word [0-9]* cycles after the tail$/frame 0: last word 8225 cycles after the tail/
