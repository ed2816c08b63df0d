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
set region_radius 150.0
set region_least 32
set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# port and inversions behind a clock net, through buffers and inverters
proc net_root {net} {
  set inversions 0
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return {} }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# spare flop clock pins behind a net, through buffers and inverters
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
      set found [concat $found [flops_behind [[$inst findITerm $output] getNet]]]
    } elseif {[string match spare_* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

proc region_mean {clock x y} {
  set distances {}
  foreach flop [dict get $::functional $clock] {
    lassign $flop time other_x other_y
    lappend distances [list [expr {hypot($other_x - $x, $other_y - $y)}] $time]
  }
  set distances [lsort -real -index 0 $distances]
  set count 0
  foreach entry $distances {
    if {[lindex $entry 0] > $::region_radius} break
    incr count
  }
  set count [expr {min(max($count, $::region_least), [llength $distances])}]
  set times [lmap entry [lrange $distances 0 $count-1] { lindex $entry 1 }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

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
  # functional flops of each clock, with their places and arrivals
  set functional {}
  foreach clock {clk reg_clk} {
    dict set functional $clock {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[string match "*.u_sram/*" $name] || [string match spare_* $name]} continue
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} continue
      dict lappend functional $clock [list [get_property $pin arrival_max_rise] {*}[inst_centre $inst]]
    }
  }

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
        set nearest ""
        set distance 1e9
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          lassign [inst_centre [$iterm getInst]] x y
          if {hypot($x - $gate_x, $y - $gate_y) < $distance} {
            set distance [expr {hypot($x - $gate_x, $y - $gate_y)}]
            set nearest $iterm
          }
        }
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
      set output [$gate findITerm GCLK]
      set net [$output getNet]
      set name [string map {spare_gate_ clkbuf_spare_} [$gate getName]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
      set inner [odb::dbNet_create $block ${name}_in]
      $inner setSigType CLOCK
      $gate setDoNotTouch 0
      $output disconnect
      $output connect $inner
      $gate setDoNotTouch 1
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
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
      while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        utl::info FLW 945 "[[$driver getInst] getName] drives nothing after [$gate getName] moved, removed"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
        set old $upper
      }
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
