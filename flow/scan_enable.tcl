set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan enable tree
# Each buffer drives at most eight loads, which are grouped by halving them across their
# wider spread. The tree is built after placement, whose buffer removal would strip it.
proc groups {items} {
  if {[llength $items] <= 8} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  concat [groups [lrange $sorted 0 $half-1]] [groups [lrange $sorted $half end]]
}

set root [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$root getITerms] {
  lappend loads [list $iterm {*}[centre [$iterm getInst]]]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend loads [list [$inst findITerm SCE] {*}[centre $inst]]
  }
}
# held spare flops are freed while their scan enables are joined
set held {}
foreach item $loads {
  set inst [[lindex $item 0] getInst]
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
foreach item $loads { [lindex $item 0] disconnect }

set buffer [$db findMaster sg13g2_buf_2]
set level 0
while {[llength $loads] > 8} {
  set drivers {}
  foreach group [groups $loads] {
    set name "scan_enable_${level}_[llength $drivers]"
    # Buffer and net take different names, since a netlist reader refuses a cell that
    # shares its name with a wire.
    set inst [odb::dbInst_create $block $buffer ${name}_buf]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach item $group { [lindex $item 0] connect $net }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend drivers [list [$inst findITerm A] $x $y]
  }
  utl::info FLW 923 "scan enable tree level $level: [llength $drivers] buffers"
  set loads $drivers
  incr level
}
foreach item $loads { [lindex $item 0] connect $root }
foreach inst $held { $inst setDoNotTouch 1 }

# scan input buffers
# Every port that switches needs a buffer. In one layout of the 140 MHz grade the port
# buffering before this step left scan_in[7] driving its first flop directly, so such a
# port gets a buffer beside its first load, held against the buffer removal of later
# repairs.
set input_buffer [$db findMaster sg13g2_buf_1]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} continue
  regexp {\[(\d+)\]} [$bterm getName] -> index
  set inst [odb::dbInst_create $block $input_buffer scan_input_${index}_buf]
  set load_net [odb::dbNet_create $block scan_input_${index}_net]
  # a held first load, such as a spare flop, is freed only while its pin moves
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $load_net
    $load setDoNotTouch $held
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $load_net
  lassign [centre [[lindex $loads 0] getInst]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  utl::info FLW 924 "scan input [$bterm getName] buffered by [$inst getName]"
}

global_connect
