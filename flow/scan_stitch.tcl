set block [ord::get_db_block]
set db [ord::get_db]

# rough placement
# The flow skips its own first placement because the pins are fixed, but the chains are
# ordered by place.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] -overflow 0.3
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock domains
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    return [clock_port [$inst findITerm CLK]]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return [clock_port [$inst findITerm A]]
  }
  utl::error FLW 920 "clock of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
}
if {[lsort [dict keys $domains]] ne {clk reg_clk}} {
  utl::error FLW 921 "scan flops on clocks [dict keys $domains], expected clk and reg_clk"
}

# chain order: along 50 um stripes, west to east and back
proc snake {insts} {
  set stripe [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# chains 0 to 6 on clk, chain 7 on reg_clk
set flops [snake [dict get $domains clk]]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend chains [snake [dict get $domains reg_clk]]

# chain ends
# A chain must not end on a synchronizer stage, whose output may reach only the next stage,
# nor on a spare flop: its held output net takes no port buffer, and the netlist then joins
# the scan output to it by an assignment.
proc ends_badly {flop} {
  set name [$flop getName]
  expr {[string match -nocase *sync* $name] || [string match spare_* $name]}
}
set ordered {}
foreach chain $chains {
  set last [llength $chain]
  while {$last > 0 && [ends_badly [lindex $chain $last-1]]} { incr last -1 }
  if {$last == 0} { utl::error FLW 924 "a scan chain holds only synchronizer and spare flops" }
  lappend ordered [concat [lrange $chain $last end] [lrange $chain 0 $last-1]]
}

# tie cells left without loads
proc prune {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs { prune $input }
}

# stitching
set chain 0
foreach flops $ordered {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    # a held spare flop takes no new connection, so it is freed for its two
    set held [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $q connect $net
    }
    $flop setDoNotTouch $held
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  prune $tied
  $port connect $net
  utl::info FLW 922 "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}
