Runs
====

Slack is setup WNS at the slow corner; hold is the worst hold slack over the
corners. Flow figures come from the flow's own reports (estimated parasitics
up to global routing, extracted after), sign-off figures from the sign-off
command. Area is standard cells and banks. The records beside this table give
the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 filter taps
     - synthesis
     -
     -
     -
     -
     -
     - 31,600 to 37,086 cells
   * - 02 first placement, untimed
     - global placement
     - -3.47
     - not recorded
     - not timed
     -
     -
     - not recorded
   * - 02 first placement, timing-driven
     - detailed placement
     - +0.775
     - 0
     - -0.24 (ideal clocks)
     -
     -
     - 1,445,700
   * - 03 parent gates on the trunk
     - clock tree
     - +0.556 (estimate)
     - 0
     - +0.100
     -
     -
     - 1,485,472
   * - 04 shift hold
     - sign-off layout checks
     - +1.06
     - 0
     - +0.027 (shift, fast)
     - 0
     - 0
     - not recorded
   * - 04 after the shift ECO pass
     - sign-off layout checks
     - +0.411
     - 0
     - +0.108
     - 0
     - 0
     - 1,500,356
   * - 05 mutant baseline
     - bench on the Yosys-read RTL
     -
     -
     -
     -
     -
     -
   * - 06 first whole sign-off
     - sign-off, gatesim failed, stopped in DRC
     - passed, not recorded
     - 0
     - passed, not recorded
     - 0
     - 0
     - not recorded
   * - 07 two-channel power, new outline
     - routed, power check
     - +1.263 (flow)
     - 0
     - +0.119 (flow)
     - 0
     - 0
     - 1,502,830
   * - 08 frozen design
     - whole sign-off
     - +0.947
     - 0
     - +0.123
     - 0
     - 0
     - 1,502,832
   * - 09 stray events, gate on the root clock
     - routed, power check
     - +1.217 (sign-off)
     - 0
     - +0.048 (shift, fast)
     - 0
     - 0
     - 1,497,865
   * - 10 release layout
     - whole sign-off, extra DRC rules apart
     - +1.217
     - 0
     - +0.048 (shift, fast)
     - 0
     - 0 (862 rules with the extra ones)
     - 1,497,865
   * - 11 release 1.0, clean clone
     - make signoff, then sign-off with --release
     - +1.217
     - 0
     - +0.048 (shift, fast)
     - 0
     - 0
     - 1,497,865
   * - 12 own scripts in the layout tool
     - timing, power and drop scripts on the release layout
     - 1.148 (hand-off netlist)
     -
     - +0.308
     -
     -
     -
   * - 13 release 1.1, saturation flag on the 1.0 layout
     - whole sign-off of the change, frozen against 1.0
     - +1.216
     - 0
     - +0.048 (shift, fast)
     - 0
     - 0
     - 1,498,751
   * - 14 release 1.1 RTL at 7.14 ns
     - detailed placement, placed-design check failed
     - -0.618
     - -22.603
     - not timed (ideal clocks)
     -
     -
     - not recorded
   * - 15 release 2.0 RTL, placed
     - detailed placement
     - -0.155 (bank read, ideal clocks)
     - not recorded
     - not timed (ideal clocks)
     -
     -
     - not recorded
   * - 15 first routed 2.0 layout
     - whole sign-off at 140 MHz, ``electrical`` failed (``scan_in[7]``)
     - +0.170
     - 0
     - +0.011
     - 0
     - 0
     - not recorded
   * - 15 channel gate open for the frame
     - routed, power check failed (two channels 49.2%)
     - not recorded
     -
     -
     - 0
     -
     - not recorded
   * - 15 release 2.0
     - whole sign-off at 140 and 115 MHz on one layout
     - +0.151 (7.14 ns), +1.711 (8.70 ns)
     - 0
     - +0.074 (func and shift, fast)
     - 0
     - 0
     - 1,532,303
   * - 16 release 2.1
     - change on the routed 2.0 layout, whole sign-off at 140 and 115 MHz
     - +0.162 (7.14 ns), +1.722 (8.70 ns)
     - 0
     - +0.074 (func and shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 149 cells added, 15 removed
   * - 17 timer comparison, flow estimating as OpenROAD
     - clock tree on the 3.0 placed design
     - +0.175
     - 0
     - +0.100
     -
     -
     - not recorded
   * - 18 release 3.0, 140 MHz
     - new layout with spare cells, whole sign-off at 7.14 ns
     - +0.170
     - 0
     - +0.054 (shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 1,535,130
   * - 18 release 3.0, 115 MHz
     - the same layout, whole sign-off at 8.70 ns
     - +1.730
     - 0
     - +0.054 (shift, fast)
     - 0
     - 0 (main decks)
     - 1,535,130
   * - 19 release 3.1, 140 MHz
     - channel mask on the 3.0 spares with metal alone, whole sign-off at 7.14 ns
     - +0.127
     - 0
     - +0.054 (shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 1,535,130
   * - 19 release 3.1, 115 MHz
     - the same layout, whole sign-off at 8.70 ns
     - +1.687
     - 0
     - +0.054 (shift, fast)
     - 0
     - 0 (main decks)
     - 1,535,130
   * - 20 release 4.0, 140 MHz
     - new layout of the 3.1 function for power, whole sign-off at 7.14 ns
     - +0.142
     - 0
     - +0.111 (shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 1,536,294
   * - 20 release 4.0, 115 MHz
     - the same layout, whole sign-off at 8.70 ns
     - +1.702
     - 0
     - +0.111 (shift, fast)
     - 0
     - 0 (main decks)
     - 1,536,294
   * - 21 release 5.0, ``tof_hist_1k``, 115 MHz, first layout
     - 1,024-bin derivative, new outline, whole sign-off at 8.70 ns
     - +0.620
     - 0
     - +0.052 (shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 2,068,955
   * - 21 trial: spare gates joined to the tree after it is built
     - clock tree; spare flops 1.2 ns early to 0.7 ns late by the taps'
       placement estimate, dropped
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - not recorded
   * - 21 release 5.0, ``tof_hist_1k``, release layout
     - the divider's zero skip, whole sign-off at 8.70 ns
     - +0.655
     - 0
     - +0.078 (shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 2,065,922
   * - 22 trial: first placement at 8.00 ns
     - placement, ideal clocks; the bank reads drew the timing-driven placer
     - -1.542
     - -25.515
     -
     -
     -
     - not recorded
   * - 22 trial: eight front ends held in the south band
     - global route, congestion out of the band, stopped
     - not recorded
     - not recorded
     -
     - 3,921 nets over 2,003 tracks
     -
     - not recorded
   * - 22 trial: divider, filter and search held in data-flow order
     - placement with the pre-tree bank advance
     - -1.339
     - not recorded
     -
     -
     -
     - not recorded
   * - 22 trial: front ends of channels 0 and 1 held
     - routed; 17% more wire, three spare flops late, dropped
     - not recorded
     - not recorded
     -
     - congestion 373 (18 without)
     -
     - not recorded
   * - 22 trial: spare leaves on the placement's estimate alone
     - routed; four spare flops 0.113 to 0.176 ns off, taps kept
     - not recorded
     - not recorded
     -
     -
     -
     - not recorded
   * - 22 clean-clone make signoff of ``cb47e91``
     - sign-off of four configurations; ``tof_hist_1k_125`` failed its record
       check for lack of rows in the run table's CSV, stopped
     - +0.345
     - 0
     - +0.076 (shift, fast)
     - 0
     - 0 (main decks)
     - 2,065,517
   * - 22 release 6.0, ``tof_hist_1k``, 125 MHz
     - new layout at 8.00 ns, whole sign-off at 8.00 ns
     - +0.345
     - 0
     - +0.076 (shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 2,065,517
   * - 22 release 6.0, ``tof_hist_1k``, 115 MHz
     - the same layout, whole sign-off at 8.70 ns
     - +1.045
     - 0
     - +0.076 (shift, fast)
     - 0
     - 0 (main decks and extra rules)
     - 2,065,517
   * - 23 own checks side by side, first trial
     - own checks at each grade, where the 115 MHz insertion-delay and view
       checks did not start (a race on the views' digest), run again and passed
     - +0.142 / +1.702, +0.345 / +1.045
     - 0
     - +0.111, +0.076 (shift, fast)
     - 0
     - 0
     - as runs 20 and 22
   * - 23 clean-clone make signoff of ``f93c822``
     - passed, with the drop estimate at 115 MHz taking the first grade's
       period
     - +0.142 / +1.702, +0.345 / +1.045
     - 0
     - +0.111, +0.076 (shift, fast)
     - 0
     - 0
     - as runs 20 and 22
   * - 23 release 6.1, both builds
     - no new layout, own checks at each grade on 4.0's and 6.0's DEFs,
       clean-clone make signoff of ``faf5318``
     - +0.142 / +1.702, +0.345 / +1.045
     - 0
     - +0.111, +0.076 (shift, fast)
     - 0
     - 0
     - as runs 20 and 22
   * - 24 clock latencies of the delivered layouts
     - no new layout, sign-off ``clocks``, insertion delay and the clock
       tree's cells on 4.0's and 6.0's DEFs, both rebuilt byte for byte
     -
     -
     -
     -
     -
     - as runs 20 and 22
   * - 25 calibration completing edge, CI on a new machine
     - no new layout; a bench probe, CI failed at the pytest install and
       passed once fixed, both DEFs rebuilt byte for byte, clock tree cells
       and scan shift with their cases
     -
     -
     -
     -
     -
     - as runs 20 and 22
