source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
write_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set faults {}

# constraints, every name matched
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing} $line]} { lappend faults "constraints: $line" }
}

estimate_parasitics -placement

# every endpoint timed
# An endpoint that only a set_max_delay bounds is timed, though check_setup lists it.
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints }
foreach line [split $gaps \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin]} continue
  set end [get_pins -quiet $pin]
  if {$end eq ""} { set end [get_ports -quiet $pin] }
  with_output_to_variable path { report_checks -to $end -format end }
  if {![regexp {\((MET|VIOLATED)\)} $path]} { lappend faults "unconstrained endpoint $pin" }
}
with_output_to_variable gaps { check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock }
if {[regexp {\S} $gaps]} { lappend faults "clocks: [string trim $gaps]" }

# legal macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}
if {[catch { check_placement -verbose } illegal]} {
  lappend faults "placement: $illegal"
} elseif {$illegal ne "" && $illegal > 0} {
  lappend faults "$illegal cells placed illegally"
}

# supplies connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} { lappend faults "power grid $net: $message" }
}

# placed slack
set report $::env(REPORTS_DIR)/3_place_check.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} >> $report

# Before the clock tree the placed setup slack at the slow corner may miss by 5% of the core
# period at most, because the tree and repair that follow recover no more than that.
set period [get_property [get_clocks clk] period]
set worst [sta::worst_slack -max]
puts [format "placed setup slack %.3f ns at a period of %.2f ns" $worst $period]
if {$worst < -0.05 * $period} {
  lappend faults [format "placed setup slack %.3f ns, beyond 5%% of the %.2f ns period" $worst $period]
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] { puts "FAULT $fault" }
  utl::error FLW 930 "[llength $faults] faults in the placed design"
}
puts "placed design clean: [llength $macros] macros, constraints and supplies connected"
