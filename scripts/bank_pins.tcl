source [file join [file dirname [info script]] timing_session.tcl]

# worst setup and hold slack of each bank at its port A enables and port B inputs
proc worst {pins side} {
  set worst [worst_slack_at $pins $side]
  if {$worst eq ""} { return "-" }
  format %.3f $worst
}

set groups {A_MEN {^A_MEN$} A_REN {^A_REN$} B_DIN {^B_DIN} B_ADDR {^B_ADDR} B_MEN/B_WEN {^B_(MEN|WEN)$}}
puts [format "%-36s %-12s %8s %8s" bank pins setup hold]
set banks [get_cells -of_objects [get_pins -quiet */A_MEN]]
if {[llength $banks] == 0} {
  puts "FAIL no bank with an A_MEN pin"
  exit 1
}
foreach bank $banks {
  set inputs [get_pins -of_objects $bank -filter "direction == input"]
  foreach {group pattern} $groups {
    set pins {}
    foreach pin $inputs {
      if {[regexp $pattern [get_property $pin lib_pin_name]]} { lappend pins $pin }
    }
    puts [format "%-36s %-12s %8s %8s" [get_full_name $bank] $group [worst $pins max] [worst $pins min]]
  }
}
