# spare gate taps
# A spare flop times no path, so the tree builder leaves its arrival free within the limit.
# On the extracted layout each spare gate's CLK therefore moves to the tree net, within
# tap_reach of the gate, whose arrival brings the gate's flops nearest the mean arrival of
# the functional flops round each of them: those of its clock within region_radius, or its
# region_least nearest where the radius holds fewer. The insertion delay script checks the
# same rule. A net's arrival at the gate is taken from its load nearest the gate, and the
# wire to the gate adds tap_wire per um, since the leaves are buf_2 cells and a gate 250 um
# from the leaf it joined came 0.23 ns later than its load there foretold. The choice needs
# no trial routes, and only the moved connections are routed again. A gate whose flops are
# early drives them through a buffer beside it, which adds about delay_estimate at the slow
# corner, since an early gate seldom finds a later net with room for one more load.
set tap_reach 300.0
set tap_wire 0.0005
set tap_good $::env(SPARE_TAP_GOOD)
set delay_master sg13g2_buf_1
set delay_estimate 0.1
set tap_fanout 8
set tap_gain 0.005
foreach {setting name} {SPARE_TAP_REACH tap_reach SPARE_TAP_GAIN tap_gain} {
  if {[info exists ::env($setting)] && $::env($setting) ne ""} { set $name $::env($setting) }
}
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_common.tcl]

# the pin that taps the tree for a gate: its clock pin, or the input of the leaf that the
# tree kept for it (SPARE_GATE_LEAVES)
proc tap_pin {gate} {
  set pin [$gate findITerm CLK]
  if {![info exists ::env(SPARE_GATE_LEAVES)] || $::env(SPARE_GATE_LEAVES) eq ""} { return $pin }
  while 1 {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || ![[$driver getInst] isDoNotTouch]} { return $pin }
    set pin [[$driver getInst] findITerm A]
  }
}

proc worst_of {offsets shift} {
  set worst 0.0
  foreach offset $offsets {
    if {abs($offset + $shift) > abs($worst)} { set worst [expr {$offset + $shift}] }
  }
  return $worst
}

# Each round starts from the timing of the routed design, so a gate that a round leaves
# outside tap_good is tried again from where it landed. SPARE_TAP_ROUNDS gives the rounds.
set taken {}
for {set round 0} {$round < $::env(SPARE_TAP_ROUNDS)} {incr round} {
  read_functional

  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_gate_(\d\d|rf)$} [$inst getName]]} { lappend gates $inst }
  }
  set before [net_pins]
  set moves {}
  set delays {}
  set stronger {}
  foreach gate $gates {
    set clock_pin [tap_pin $gate]
    set current [$clock_pin getNet]
    set root [net_root $current]
    set flops [flops_behind [[$gate findITerm GCLK] getNet]]
    if {$root eq "" || [llength $flops] == 0} {
      utl::error FLW 943 "spare gate [$gate getName]: no clock port behind CLK or no spare flop behind GCLK"
    }
    set offsets [lmap flop $flops {
      expr {[pin_arrival $flop] - [region_mean [lindex $root 0] {*}[inst_centre [$flop getInst]]]}
    }]
    set tap [pin_arrival $clock_pin]
    set worst [worst_of $offsets 0.0]

    lassign [inst_centre $gate] gate_x gate_y
    set best $current
    set best_worst $worst
    set buffered 0
    set tried 0
    set bufferable [expr {[$block findInst [string map {spare_gate_ clkbuf_spare_} [$gate getName]]] eq "NULL"}]
    if {$bufferable && $worst < -$tap_good} {
      set buffered 1
      set best_worst [expr {$worst + $delay_estimate}]
    }
    # a late gate moves to the tree net, of the same clock and sense, driven within reach and
    # with room for one more load, that brings its flops nearest their regions
    if {$best_worst > $tap_good} {
      foreach net [$block getNets] {
        if {$net eq $current || ![string match $::env(SPARE_TAP_NETS) [$net getName]] || [string match *spare_gate* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [$driver getInst] eq [$clock_pin getInst]} continue
        if {[llength [$net getITerms]] - 1 >= $tap_fanout} continue
        # Over several rounds a gate moves only to a net that holds no other spare gate, since
        # the estimate counts no other gate's load on it.
        if {$::env(SPARE_TAP_ROUNDS) > 1 && ([dict exists $taken [$net getName]] || [llength [lsearch -all -glob \
              [lmap iterm [$net getITerms] { [$iterm getInst] getName }] spare_gate_*]])} continue
        lassign [inst_centre [$driver getInst]] x y
        if {hypot($x - $gate_x, $y - $gate_y) > $tap_reach || [net_root $net] ne $root} continue
        lassign [nearest_load $net $gate_x $gate_y] nearest distance
        if {$nearest eq ""} continue
        incr tried
        set candidate [worst_of $offsets [expr {[pin_arrival $nearest] - $tap + $tap_wire * $distance}]]
        if {abs($candidate) < abs($best_worst) - $tap_gain} {
          set best $net
          set best_worst $candidate
          set buffered 0
        }
      }
    }
    if {$buffered} { lappend delays $gate }
    utl::info FLW 944 "spare gate [$gate getName]: [llength $flops] flops, worst offset from the regions\
      [format %+.3f $worst] ns on [$current getName], [format %+.3f $best_worst] ns on [$best getName] ($tried nets tried)"
    if {$best ne $current} {
      lappend moves $gate $best
      dict set taken [$best getName] $gate
    } elseif {$best_worst > $tap_good && $::env(SPARE_TAP_STRONGER) ne ""} {
      # A late gate that no net in reach brings closer takes a stronger driver on its net.
      set output [$current getFirstOutput]
      if {$output ne "NULL" && [is_repeater [$output getInst]]} {
        set master [[[$output getInst] getMaster] getName]
        if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} && ![[$output getInst] isDoNotTouch]} {
          lappend stronger [$output getInst]
        }
      }
    }
  }

  # the moves, repeaters left without a load removed, and the moved connections routed again
  # A gate whose flops stay early with every tap in reach drives them through a buffer
  # beside it, about 0.1 ns at the slow corner.
  if {[llength $moves] || [llength $delays] || [llength $stronger]} {
    remove_fillers
    global_route -start_incremental
    foreach driver [lsort -unique $stronger] {
      utl::info FLW 948 "[$driver getName] ([[$driver getMaster] getName]) takes $::env(SPARE_TAP_STRONGER) for a late spare gate"
      $driver swapMaster [[ord::get_db] findMaster $::env(SPARE_TAP_STRONGER)]
    }
    foreach gate $delays {
      set name [string map {spare_gate_ clkbuf_spare_} [$gate getName]]
      set buffer [buffer_pin [$gate findITerm GCLK] [[ord::get_db] findMaster $delay_master] $name ${name}_in]
      $buffer setDoNotTouch 1
      utl::info FLW 947 "[$gate getName] drives its flops through $name"
    }
    if {[llength $delays] || [llength $stronger]} {
      detailed_placement
      check_placement -verbose
    }
    foreach {gate net} $moves {
      set clock_pin [tap_pin $gate]
      set old [$clock_pin getNet]
      set tapping [$clock_pin getInst]
      $tapping setDoNotTouch 0
      $clock_pin disconnect
      $clock_pin connect $net
      $tapping setDoNotTouch 1
      remove_unloaded $old "after [$gate getName] moved"
    }
    route_changes [changed_nets $before] $stem
    extract_corners $stem
    foreach gate [concat $delays [dict keys $moves]] {
      set net [[tap_pin $gate] getNet]
      set flops [flops_behind [[$gate findITerm GCLK] getNet]]
      set root [net_root [[$gate findITerm CLK] getNet]]
      set offsets [lmap flop $flops {
        expr {[pin_arrival $flop] - [region_mean [lindex $root 0] {*}[inst_centre [$flop getInst]]]}
      }]
      utl::info FLW 946 "spare gate [$gate getName] on [$net getName]: worst offset [format %+.3f [worst_of $offsets 0.0]] ns once routed"
    }
  } else {
    break
  }
}
