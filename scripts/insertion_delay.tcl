# openroad -exit scripts/insertion_delay.tcl, with DEF, CORNER, LEFS, LIBS and SPEF (or none) set
set corner $::env(CORNER)
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 2.7}]
if {!($limit > 0)} {
  puts "FAIL limit $limit ns is no insertion delay"
  exit 1
}
set pins_mode [expr {[info exists ::env(BANK_CLOCK_PINS)] ? $::env(BANK_CLOCK_PINS) : ""}]
if {$pins_mode ni {"" together}} {
  puts "FAIL BANK_CLOCK_PINS is $pins_mode, not together or empty"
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
set unannotated 0
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
  if {$pin ne "" && [sta::is_clock $pin]} { incr unannotated }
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

# spare flops against the functional flops round them
# A spare flop times no path, so the tree builder may leave its arrival anywhere under the
# limit, and a change that takes it would inherit that skew with the tree frozen. Each spare
# flop is held within spare_window of the mean arrival of its region: the functional flops of
# its clock whose centres lie within spare_radius of its own, or its spare_least nearest ones
# where the radius holds fewer, as at the ends of the bands.
set spare_window [expr {[info exists ::env(SPARE_WINDOW)] ? $::env(SPARE_WINDOW) : 0.100}]
set spare_radius 150.0
set spare_least 32
set units [[ord::get_db_block] getDbUnitsPerMicron]

proc pin_centre {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

set spare_worst 0.0
set spare_worst_name ""
set spare_count 0
foreach clock {clk reg_clk} {
  set functional {}
  set spares {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "*.u_sram/*" $name]} continue
    set time [arrival $pin]
    if {$time eq ""} {
      if {$clock ne "clk" || [string match spare_* $name]} {
        puts "FAIL clock pin $name without a clock arrival"
        incr faults
      }
      continue
    }
    if {[string match spare_* $name]} {
      lappend spares [list $name $time {*}[pin_centre $pin]]
    } else {
      lappend functional [list $time {*}[pin_centre $pin]]
    }
  }
  foreach spare $spares {
    lassign $spare name time x y
    set distances {}
    foreach flop $functional {
      lassign $flop other other_x other_y
      lappend distances [list [expr {hypot($other_x - $x, $other_y - $y)}] $other]
    }
    set distances [lsort -real -index 0 $distances]
    set count 0
    foreach entry $distances {
      if {[lindex $entry 0] > $spare_radius} break
      incr count
    }
    set count [expr {min(max($count, $spare_least), [llength $distances])}]
    incr spare_count
    if {$count < $spare_least} {
      puts [format "FAIL spare %s: %d functional flops of %s, fewer than %d" $name $count $clock $spare_least]
      incr faults
      continue
    }
    set near [lmap entry [lrange $distances 0 $count-1] { lindex $entry 1 }]
    set reach [lindex $distances $count-1 0]
    set region [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    set offset [expr {$time - $region}]
    puts [format "  spare %s (%s): %.3f ns, region mean %.3f ns over %d flops within %.0f um, off by %+.3f ns" \
      $name $clock $time $region $count $reach $offset]
    if {abs($offset) > abs($spare_worst) || $spare_worst_name eq ""} {
      set spare_worst $offset
      set spare_worst_name $name
    }
    if {abs($offset) > $spare_window} {
      puts [format "FAIL spare %s: clock arrives %+.3f ns from its region's mean, over %.3f ns" \
        $name $offset $spare_window]
      incr faults
    }
  }
}
if {$spare_count == 0} {
  puts "FAIL no spare flop on clk or reg_clk"
  incr faults
} else {
  puts [format "%s: %d spare flops, worst %s off by %+.3f ns from its region's mean (window %.3f ns)" \
    $corner $spare_count $spare_worst_name $spare_worst $spare_window]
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
}

# both clock pins of each bank on one clock
# The check is off unless BANK_CLOCK_PINS is together, because release 2.0 keeps B_CLK on
# its leaf. An open clock pin still shows an arrival of zero, so each pin must also be on
# the clock network.
set pins_apart_limit 0.010
set bank_cells {}
foreach cell [get_cells -quiet -of_objects [get_pins -quiet {*/A_CLK */B_CLK}]] {
  dict set bank_cells [get_full_name $cell] $cell
}
if {$pins_mode eq "together" && [dict size $bank_cells] == 0} {
  puts "FAIL no bank with an A_CLK or B_CLK pin"
  incr faults
}
dict for {name cell} $bank_cells {
  set times {}
  foreach port {A_CLK B_CLK} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == $port"]
    dict set times $port [expr {$pin ne "" && [sta::is_clock $pin] ? [arrival $pin] : ""}]
  }
  set missing [dict keys [dict filter $times value {}]]
  if {[llength $missing]} {
    puts "  bank $name, clock pins without arrival at [join $missing { and }]"
    if {$pins_mode eq "together"} {
      puts "FAIL bank $name: no arrival at [join $missing { and }], pins not checked"
      incr faults
    }
    continue
  }
  set difference [expr {round(([dict get $times B_CLK] - [dict get $times A_CLK]) * 1000) / 1000.0}]
  if {$pins_mode eq ""} {
    set verdict "not checked"
  } elseif {abs($difference) <= $pins_apart_limit} {
    set verdict together
  } else {
    set verdict apart
  }
  puts [format "  bank %s, clock pins A_CLK %.3f ns and B_CLK %.3f ns, B_CLK later by %.3f ns, %s" \
    $name [dict get $times A_CLK] [dict get $times B_CLK] $difference $verdict]
  if {$verdict eq "apart"} {
    puts [format "FAIL bank %s: A_CLK and B_CLK arrive %.3f ns apart, over %.3f ns" \
      $name [expr {abs($difference)}] $pins_apart_limit]
    incr faults
  }
}

# port B setup slack
if {[dict size $bank_cells] == 0} {
  puts "FAIL no bank found for the port B slack"
  incr faults
}
dict for {name cell} $bank_cells {
  set write_pins [get_pins -quiet -of_objects $cell \
    -filter "direction == input && (name =~ B_DIN* || name =~ B_ADDR* || name == B_MEN || name == B_WEN)"]
  set slacks {}
  if {[llength $write_pins]} {
    foreach end [find_timing_paths -to $write_pins -path_delay max -group_path_count 1000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [file tail [get_full_name [$end pin]]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
  }
  set data_slacks [dict values [dict filter $slacks key B_DIN*]]
  if {[llength $write_pins] == 0 || [dict size $slacks] < [llength $write_pins] || [llength $data_slacks] == 0} {
    puts [format "FAIL bank %s: setup paths to %d of %d port B pins" $name [dict size $slacks] [llength $write_pins]]
    incr faults
    continue
  }
  set worst_pin [lindex [lsort -stride 2 -index 1 -real $slacks] 0]
  puts [format "  bank %s, port B setup slack %.3f ns at %s, B_DIN %.3f ns, %d pins" \
    $name [dict get $slacks $worst_pin] $worst_pin [tcl::mathfunc::min {*}$data_slacks] [dict size $slacks]]
}

if {$faults} { exit 1 }
puts "PASS insertion delay at $corner"
