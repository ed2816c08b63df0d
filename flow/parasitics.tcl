# corner parasitics
# The extraction rules hold one model. Its capacitance is taken 12 % higher at the slow
# corner and 12 % lower at the fast one, as the timing sign-off reads it.
proc write_corner_spef {raw corner path} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set in [open $raw]
  set out [open $path w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} { set line "*C_UNIT $scale PF" }
    puts $out $line
  }
  close $in
  close $out
}

# the routed design extracted into $stem.spef, then one file a corner, each read for its corner
proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach corner $::env(CORNERS) {
    write_corner_spef $stem.spef $corner ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
