# expect: spare spare_05_nand2_1: missing (sg13g2_nand2_1)
/^    - spare_05_nand2_1 sg13g2_nand2_1 /d
