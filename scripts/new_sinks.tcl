source [file join [file dirname [info script]] timing_session.tcl]

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "-" }
  format %.3f [sta::time_sta_ui [$path arrival]]
}

proc slack {pin} {
  set value [get_property $pin slack_min]
  if {$value eq "" || abs($value) > 1e20} { return "-" }
  format %.3f $value
}

# each new flop: its clock net and that net's pins, clock arrival, hold slack at its data and
# scan inputs, and at the scan input of the flop that follows it in its chain
puts [format "%-48s %-26s %5s %7s %7s %7s %7s" flop "clock net" pins arrival D SCD next]
foreach name $::env(SINKS) {
  set flop [get_cells $name]
  set clock [get_nets -of_objects [get_pins $name/CLK]]
  set pins [expr {[llength [get_pins -of_objects $clock]] - 1}]
  set next "-"
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Q]]] {
    if {[get_property $pin lib_pin_name] eq "SCD"} { set next [slack $pin] }
  }
  puts [format "%-48s %-26s %5d %7s %7s %7s %7s" [string map {$_DFF_PP0_ ""} $name] [get_full_name $clock] \
    $pins [arrival [get_pins $name/CLK]] [slack [get_pins $name/D]] [slack [get_pins $name/SCD]] $next]
}
