# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl, with LEFS, DEF and PICTURE set
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# cells, banks and signal wires; the supply grid and fillers would hide them
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
