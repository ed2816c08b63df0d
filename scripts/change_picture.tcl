foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# the new cells, highlighted, and the region round them without its wires
set xs {}
set ys {}
foreach name $::env(NAMES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 980 "no cell $name in the layout" }
  select -type Inst -name $name -highlight 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set unit [$block getDbUnitsPerMicron]
set margin 40
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - $margin}] \
               [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + $margin}] \
               [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + $margin}]]
utl::info FLW 981 "area $area um"
save_image -area $area -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
exit
