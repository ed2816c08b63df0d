# openroad -exit scripts/insertion_delay.tcl, with DEF, CORNER, LEFS, LIBS and SPEF (or none) set
set corner $::env(CORNER)
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
if {!($limit > 0)} {
  puts "FAIL limit $limit ns is no insertion delay"
  exit 1
}

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# the design's own constraints, as the tree was built for them
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max

# every driver in the clock network annotated
# A driver whose net has no load has no wire to annotate, and is only counted.
set unannotated 0
set unloaded 0
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq "" || ![sta::is_clock $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
if {$unloaded} {
  puts "note: $unloaded drivers of the clock network drive no load"
}
if {$unannotated} {
  puts "FAIL $unannotated drivers of the clock network without parasitics"
  exit 1
}

# late arrival of the rising edge, derates included
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  sta::time_sta_ui [$path arrival]
}

set sinks {}
set untimed {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend untimed [get_full_name $pin]
  } else {
    dict set sinks [get_full_name $pin] $time
  }
}
if {[dict size $sinks] == 0} {
  puts "FAIL no register or bank clock pin on clk"
  exit 1
}

set times [dict values $sinks]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "%s: %d sinks of clk, insertion delay max %.3f ns, min %.3f ns, mean %.3f ns (limit %.3f ns)" \
  $corner [dict size $sinks] $latest $earliest $mean $limit]
set banks {}
set registers {}
dict for {pin time} $sinks {
  if {[string match "*.u_sram/?_CLK" $pin]} { lappend banks $time } else { lappend registers $time }
}
foreach {label times} [list registers $registers "bank clock pins" $banks] {
  if {[llength $times]} {
    puts [format "  %s: %d, from %.3f to %.3f ns" $label [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
foreach {pin time} [lrange [lsort -stride 2 -index 1 -real -decreasing $sinks] 0 19] {
  puts [format "  %.3f  %s" $time $pin]
}

set faults 0
if {[llength $untimed]} {
  puts "FAIL [llength $untimed] clock pins without a clock arrival, first [lindex $untimed 0]"
  incr faults
}
if {$latest > $limit} {
  puts [format "FAIL insertion delay %.3f ns over %.3f ns" $latest $limit]
  incr faults
}

# bank clock ahead of its read registers
# The read registers are the endpoints of paths from the bank's A_DOUT pins. The advance is
# taken from late arrivals, which carry the late derate on both branches below their split,
# so the figure it is held to adds the early-to-late spread of the register's branch alone.
set figure_raise [expr {[info exists ::env(FIGURE_RAISE)] ? $::env(FIGURE_RAISE) : 0.0}]
set banks [get_cells -of_objects [get_pins -quiet */A_CLK]]
if {[llength $banks] == 0} {
  puts "FAIL no bank with an A_CLK pin"
  incr faults
}
foreach bank $banks {
  set name [get_full_name $bank]
  set clock_pin [get_full_name [get_pins -of_objects $bank -filter "name == A_CLK"]]
  set outputs [get_pins -of_objects $bank -filter "direction == output && name =~ A_DOUT*"]
  set path_ends [find_timing_paths -through $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  set read {}
  foreach end $path_ends {
    foreach pin [get_pins -of_objects [get_cells -of_objects [$end pin]]] {
      if {[dict exists $sinks [get_full_name $pin]]} { dict set read [get_full_name $pin] [dict get $sinks [get_full_name $pin]] }
    }
  }
  if {![dict exists $sinks $clock_pin] || [dict size $read] == 0} {
    puts "FAIL bank $name: A_CLK or its read registers not found"
    incr faults
    continue
  }

  # terms of the worst read path, from its report
  # The report goes through a file, because this build prints report_checks past
  # with_output_to_variable.
  close [file tempfile report_file]
  report_checks -through $outputs -path_delay max -format full_clock_expanded -digits 4 > $report_file
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  file delete $report_file
  set terms {}
  set side launch
  foreach line [split $report \n] {
    if {[string match "*data arrival time*" $line]} { set side capture }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time what]} continue
    switch -glob -- "$side $what" {
      "launch * */A_CLK (*" { dict set terms launch $time }
      "launch * */A_DOUT*" { dict set terms output $time }
      "launch * */D (*" { dict set terms data $time }
      "capture clock clk (rise edge)" { dict set terms period $time }
      "capture * */CLK (*" { dict set terms capture $time; regexp {^\S+ (\S+) } $what -> capture_pin }
      "capture clock uncertainty" { dict set terms uncertainty [expr {-$delay}] }
      "capture clock reconvergence pessimism" { dict set terms crpr $delay }
      "capture library setup time" { dict set terms setup [expr {-$delay}] }
    }
  }
  if {[dict size $terms] != 8 || ![dict exists $sinks $capture_pin]} {
    puts "FAIL bank $name: read path report not understood"
    incr faults
    continue
  }
  dict with terms {
    set clock_to_output [expr {$output - $launch}]
    set wire [expr {$data - $output}]
    set branch_derate [expr {[dict get $sinks $capture_pin] - ($capture - $period) - $crpr}]
    set slack [expr {$capture + $crpr - $uncertainty - $setup - $data}]
  }
  set figure [expr {$clock_to_output + $wire + [dict get $terms setup] + [dict get $terms uncertainty] \
                    + $branch_derate - [dict get $terms period] + $figure_raise}]
  set bank_time [dict get $sinks $clock_pin]

  set read_earliest [tcl::mathfunc::min {*}[dict values $read]]
  set advance [expr {$read_earliest - $bank_time}]
  set verdict [expr {$advance >= $figure ? "ok" : "short"}]
  set write_pin [get_full_name [get_pins -of_objects $bank -filter "name == B_CLK"]]
  set write_time [expr {[dict exists $sinks $write_pin] ? [dict get $sinks $write_pin] : -1}]
  puts [format "  bank %s: A_CLK %.3f, B_CLK %.3f, read registers (%d) from %.3f ns, ahead by %.3f ns, needs %.3f ns, %s" \
    $name $bank_time $write_time [dict size $read] $read_earliest $advance $figure $verdict]
  puts [format "    clock to output %.3f, wire %.3f, setup %.3f, uncertainty %.3f, branch derate %.3f, period %.3f, raised by %.3f; read slack %.3f ns" \
    $clock_to_output $wire [dict get $terms setup] [dict get $terms uncertainty] $branch_derate [dict get $terms period] \
    $figure_raise $slack]
  if {$verdict ne "ok"} {
    puts [format "FAIL bank %s: A_CLK is %.3f ns ahead of its read registers, needs %.3f ns" $name $advance $figure]
    incr faults
  }

  # both clock pins of the bank on one net, where BANK_CLOCK_SPREAD bounds their gap
  if {[info exists ::env(BANK_CLOCK_SPREAD)]} {
    set write_slack {}
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
      if {[regexp {/B_(DIN|ADDR|MEN|WEN)} [get_full_name $pin]]} { lappend write_slack [get_property $pin slack_max] }
    }
    set gap [expr {$write_time - $bank_time}]
    puts [format "    %s: B_CLK %.3f ns after A_CLK, port B setup slack %.3f ns" $name $gap \
      [tcl::mathfunc::min {*}$write_slack]]
    if {$write_time < 0 || abs($gap) > $::env(BANK_CLOCK_SPREAD)} {
      puts [format "FAIL bank %s: B_CLK is %.3f ns from A_CLK, over %.3f ns" $name $gap $::env(BANK_CLOCK_SPREAD)]
      incr faults
    }
  }
}

if {$faults} { exit 1 }
puts "PASS insertion delay at $corner"
