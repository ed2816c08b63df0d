foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
# the sign-off writes its constraints in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# worst setup (max) or hold (min) slack at the pins, empty where none of them is timed
proc worst_slack_at {pins side} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {$value eq "" || abs($value) > 1e20} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}
