# supplies, banks' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, pins on TopMetal1
# Metal5 straps run over the banks alone. Over the cells they would lie along the rails and
# join nothing, and they block the via stacks from the rails to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# bank grid
# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps cross them
# every 15 um, so that VDD!, which covers only 47 um of the bank's height, meets three.
define_pdn_grid -name banks -macro -cells $::env(SRAM) -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
