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
