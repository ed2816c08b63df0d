# openroad -exit -no_init -no_splash scripts/path_classes.tcl, with LEFS, LIBS, DEF, SPEF, SDC
# (the sign-off's effective constraints of one mode and corner) and OUT set; SLACK_BOUND (ns,
# default 0.8) bounds the endpoints listed, and PERIOD, if set, times clk at that period in
# place of the constraints' own (the clock and every path delay bound equal to its period).
#
# Writes to OUT:
#   endpoints.tsv  every setup (max) endpoint with its worst path: slack, path group, check,
#                  endpoint, data start (launch pin or port), and both pins' places from the DEF
#   selected.txt   the endpoints whose paths are reported, as scripts/path_classes.py selects
#                  them: every endpoint under the bound and the worst few of each class
#   setup.rpt      their worst paths, clock paths expanded
# scripts/path_classes.py table reads the three and tabulates the classes.
set dir [file dirname [info script]]
foreach name {LEFS LIBS DEF SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL no $name file $::env($name)"
    exit 1
  }
}
set out $::env(OUT)
file mkdir $out
set bound [expr {[info exists ::env(SLACK_BOUND)] && $::env(SLACK_BOUND) ne "" ? $::env(SLACK_BOUND) : 0.8}]
if {![string is double -strict $bound]} {
  puts "FAIL SLACK_BOUND $bound is no number"
  exit 1
}

# clk at another period: the clock and each set_max_delay bound that equals its period
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
if {![regexp -line {^create_clock -name clk -period ([0-9.]+) } $sdc_text -> sdc_period]} {
  puts "FAIL no create_clock of clk in $::env(SDC)"
  exit 1
}
set period $sdc_period
if {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set period $::env(PERIOD)
  if {!([string is double -strict $period] && $period > 0)} {
    puts "FAIL PERIOD $period is no period"
    exit 1
  }
  set lines {}
  set in_max_delay 0
  set bounds 0
  foreach line [split $sdc_text \n] {
    if {[regexp {^create_clock -name clk -period [0-9.]+ } $line]} {
      regsub {^(create_clock -name clk -period )[0-9.]+ } $line "\\1[format %.6f $period] " line
    }
    if {[string match "set_max_delay *" $line]} { set in_max_delay 1 }
    if {$in_max_delay} {
      if {[regsub " $sdc_period\$" $line " [format %.6f $period]" line]} { incr bounds }
      if {![string match {*\\} $line]} { set in_max_delay 0 }
    }
    lappend lines $line
  }
  set retimed [file join $out effective.sdc]
  set sdc_out [open $retimed w]
  puts -nonewline $sdc_out [join $lines \n]
  close $sdc_out
  puts [format "clk retimed from %s to %s ns, with %d path delay bounds, in %s" $sdc_period $period $bounds $retimed]
  set ::env(SDC) $retimed
}

source [file join $dir timing_session.tcl]
set units [[ord::get_db_block] getDbUnitsPerMicron]

# place of a pin or port in um, from the DEF
proc place {pin} {
  if {[$pin is_top_level_port]} {
    set location [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getFirstPinLocation]
  } else {
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
  }
  lassign $location found x y
  if {!$found} { return {- -} }
  list [format %.1f [expr {$x / double($::units)}]] [format %.1f [expr {$y / double($::units)}]]
}

# The path's pins run from its endpoint back to the clock source; the data start is the last
# pin before the clock network, or the port where the path has none.
proc data_start {path} {
  set start ""
  foreach pin [$path pins] {
    if {[sta::is_clock $pin]} break
    set start $pin
  }
  return $start
}

# the default path group of a path end, as the report names it
proc group {end} {
  if {[$end is_path_delay]} { return "path delay" }
  if {[$end is_gated_clock]} { return "gated clock" }
  if {[$end check_role] in {recovery removal}} { return asynchronous }
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} { return "-" }
  get_name $clock
}

set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  puts "FAIL no setup endpoint"
  exit 1
}
set table [open [file join $out endpoints.tsv] w]
puts $table "# slack_ns\tgroup\tcheck\tendpoint\tstart\tend_type\tstart_type\tend_x\tend_y\tstart_x\tstart_y"
set count 0
set unknown 0
foreach end $ends {
  set end_pin [$end pin]
  set start_pin [data_start [$end path]]
  if {$start_pin eq ""} {
    incr unknown
    continue
  }
  set row [list [format %.4f [sta::time_sta_ui [$end slack]]] [group $end] \
             [$end check_role] [get_full_name $end_pin] [get_full_name $start_pin] \
             [expr {[$end_pin is_top_level_port] ? "port" : "pin"}] \
             [expr {[$start_pin is_top_level_port] ? "port" : "pin"}] {*}[place $end_pin] {*}[place $start_pin]]
  puts $table [join $row \t]
  incr count
}
puts $table [format "# end %d endpoints, clk period %s ns, bound %s ns" $count $period $bound]
close $table
if {$unknown} {
  puts "FAIL $unknown endpoints without a data start"
  exit 1
}
puts [format "%d setup endpoints, clk at %s ns" $count $period]

# the paths to report, as the classes select them
if {[catch {exec python3 [file join $dir path_classes.py] select --endpoints [file join $out endpoints.tsv] \
              --bound $bound > [file join $out selected.txt]} message]} {
  puts $message
  puts "FAIL path selection"
  exit 1
}
set objects {}
set channel [open [file join $out selected.txt]]
foreach name [split [string trim [read $channel]] \n] {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} {
    puts "FAIL selected endpoint $name not found"
    exit 1
  }
  lappend objects $object
}
close $channel
report_checks -path_delay max -to $objects -group_path_count [expr {[llength $objects] + 10}] \
  -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 4 > [file join $out setup.rpt]
puts [format "%d paths reported" [llength $objects]]
