set block [ord::get_db_block]

# trunk and branches
# The nets of the ungated tree that reach no register or bank clock pin run from the clock
# pins to the hub and out to the parent gates and leaf buffers. They get twice the width and
# spacing. Every clock net above the leaves, gated ones too, is routed on Metal4 and Metal5.
proc is_sink {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock]} { return 1 }
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]}
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

set trunk {}
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_sink $iterm]} {
      set leaf 1
    } elseif {[is_repeater [$iterm getInst]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  if {!$leaf} { lappend trunk $net }
}

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
utl::info FLW 950 "[llength $trunk] trunk and branch nets at double width and spacing"
