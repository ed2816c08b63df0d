# expect: spare_00_nand2_0 Y is joined to spare_00_extra, which the fit leaves open
/ spare_00_nand2_0 (/,/;/s/));$/),\n    .Y(spare_00_extra));/
