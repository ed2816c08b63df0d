set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The database cannot swap a cell for a master with more pins, so each flop is rebuilt
# under its own name. SCD and SCE stay open until the chains are stitched.
set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  incr replaced
}

# flops and latches left over
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match {sg13g2_dl[hl]*} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  utl::error FLW 901 "flops and latches without a scan twin: [join [lrange $left 0 9] {, }]"
}
utl::info FLW 902 "$replaced flops replaced by scan flops"
