set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# spare flops
# A flop held from every change stops the tree builder, so the spare flops are freed for it
# and held again once the tree is built (flow/post_cts.tcl). The spare gates stay held.
set freed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr freed
  }
}
utl::info FLW 942 "$freed spare flops freed for the clock tree"

# trunk from the clock pin down to the middle of the central band
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_top [$pin_box yMin]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set lower_top [$die yMin]
set upper_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set hub_y [expr {($lower_top + $upper_bottom) / 2}]

proc is_clock_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

# parent gates
# A gate on the root clock net that clocks other gates is moved onto the trunk, where the
# branch to its loads leaves it. The tree below it then carries the branch, and the ungated
# part of the tree stays short.
set moved {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![is_clock_gate $gate] || [[$iterm getMTerm] getName] ne "CLK"} continue
  set loads {}
  set children 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$load getInst]
    if {$inst eq $gate} continue
    if {[is_clock_gate $inst]} { incr children }
    set box [$inst getBBox]
    lappend loads [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$children == 0} continue
  set centre_y [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
  set y [expr {min(max($centre_y, $hub_y), $trunk_top)}]
  $gate setLocation [expr {$trunk_x - [[$gate getMaster] getWidth] / 2}] $y
  utl::info FLW 940 "parent gate [$gate getName]: $children gates below, placed at\
    [format {%.1f %.1f} [expr {$trunk_x / double($units)}] [expr {$y / double($units)}]]"
  lappend moved $gate
}
if {[llength $moved] == 0} {
  utl::error FLW 941 "no parent clock gate found on clk"
}

# The tree builder would move the gates back towards their loads, so they are held.
detailed_placement
foreach gate $moved {
  $gate setPlacementStatus FIRM
}
check_placement
