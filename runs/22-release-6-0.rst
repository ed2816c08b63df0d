Run 22: release 6.0, the 125 MHz grade of the 1,024-bin derivative
===================================================================

Release 6.0 lays ``tof_hist_1k`` out anew for ``clk`` at 8.00 ns (125 MHz) and
signs the same layout off at 8.70 ns as well. The RTL, bench, ports, pin
positions, banks and outline are those of release 5.0 (RTL of ``cd79e0d``,
die 2462.40 x 1549.80 um), so the chip places 6.0 in 5.0's site with the same
firmware. Figures of the derivative come from the 6.0 layout, whose DEF
begins ``93907ebb``, and those of 5.0 from its release layout ``39822321``
(run 21), unless a line says otherwise. The 512-bin build stays release 4.0's
design: rebuilt from the 6.0 flow, its DEF is ``f0398abc`` byte for byte.

Paths before the first run at 8.00 ns
-------------------------------------

``make LEVEL=tof_hist_1k path-classes`` lists every setup endpoint within a
bound of failing, by class, with the cause of each class's worst paths. On
5.0's sign-off parasitics at 8.70 ns, 64 endpoints lay within 0.8 ns, all of
them bank reads (banks 1, 0, 3 and 7). Timed at 8.00 ns on the same layout,
every ``clk`` path lost exactly 0.700 ns and only the reads of banks 0 and 1
failed, short of clock advance by 0.056 and 0.079 ns.

.. list-table:: Worst setup slack by class, slow corner (ns)
   :header-rows: 1

   * - Class
     - 5.0, 8.70 ns
     - 5.0 timed at 8.00 ns
     - Cause on 5.0
     - Planned fix
     - 6.0, 8.00 ns
     - 6.0, 8.70 ns
   * - bank reads
     - +0.655
     - -0.045
     - the 1024x16's read arc, 7.61 ns
     - more bank clock advance
     - +0.345
     - +1.045
   * - update loop to port B
     - +2.351
     - +1.651
     - frame state fanned out to every bank's address mux
     - none
     - +1.779
     - +2.479
   * - engine stage to stage
     - +1.291
     - +0.591
     - logic depth, 30 cells in the divider's term product, 0.40 ns of wire
     - none; a divider stage in the RTL if it were lost
     - +0.825
     - +1.525
   * - port cones
     - +1.286
     - +0.586
     - the 4.3 ns ``res_ready`` budget and one weak driver
     - none
     - +1.201
     - +1.901
   * - register file
     - +1.426
     - +0.726
     - address decode fanout
     - none
     - +0.871
     - +1.571
   * - the rest
     - +1.354
     - +0.654
     - frame state to the channel gates, wire
     - none
     - +1.252
     - +1.952

Only the bank reads needed a fix, and it is the clock. No RTL changed.

Bank advance
------------

``make insertion-delay`` derives each bank's need from the 1024x16's read
arc, the read register's setup, the wire and the built branches at the
period of the level. On 5.0's layout at 8.00 ns the needs were +0.303 to
+0.334 ns at the slow corner (5.0's -0.366 to -0.397 ns plus 0.70), against
5.0's advance of 0.236 to 0.517 ns, and -2.90 and -4.75 ns at the typical and
fast corners. The post-tree step taps each bank's two clock pins, on one net,
from the lowest net up the ungated tree that gives its read the margin of
``BANK_READ_MARGIN`` on the placement's estimate. The 512-bin build's 0.15 ns
left bank 5 at -0.045 ns at global route on a trial layout, so the derivative
taps for 0.30 ns.

.. list-table:: Bank clock ahead of its read registers on 6.0 (ns)
   :header-rows: 1

   * - Bank
     - Need, slow
     - Ahead, slow
     - Ahead, typical
     - Ahead, fast
     - Port B setup, slow
   * - 0
     - 0.344
     - 0.693
     - 0.435
     - 0.290
     - 1.768
   * - 1
     - 0.340
     - 0.773
     - 0.477
     - 0.313
     - 2.367
   * - 2
     - 0.347
     - 0.744
     - 0.474
     - 0.320
     - 1.997
   * - 3
     - 0.345
     - 0.901
     - 0.560
     - 0.370
     - 2.514
   * - 4
     - 0.357
     - 0.870
     - 0.542
     - 0.352
     - 2.343
   * - 5
     - 0.373
     - 0.916
     - 0.557
     - 0.348
     - 2.585
   * - 6
     - 0.342
     - 0.778
     - 0.485
     - 0.310
     - 2.605
   * - 7
     - 0.329
     - 0.719
     - 0.442
     - 0.281
     - 1.659

``make LEVEL=tof_hist_1k insertion-delay CORE_PERIOD=8.70`` on the same
layout gives needs of -0.327 to -0.371 ns at the slow corner and port B setup
slack of 2.359 to 3.305 ns.

The needs at the typical and fast corners are -2.88 to -2.91 and -4.74 to
-4.75 ns, so every bank runs far further ahead than it needs there. Both clock pins
of each bank arrive 0 ps apart. The advance comes off port B, whose worst
setup slack is 1.659 ns (bank 7) against about 1.4 ns expected. It gives the
port A and B inputs hold slack and takes hold only at the read registers,
whose ``A_DOUT`` is at least 2.5 ns at the fast corner with the derate (DR-44).

Power estimate
--------------

Leakage is 0.013 mW of 5.0's standard cells, so power scales with the clock
and the ratios do not move with it. From 5.0's breakdown the estimate at 125
MHz was 20.79 mW at full load, 8.08 mW for two channels (38.9%) and 2.32 mW
idle (11.1%), with 0.39 mW of margin to 40% for power added to every window.
The kept spare leaves below were expected to add about 0.12 mW to every
window.

Placement and floorplan
-----------------------

Synthesis at 8.00 ns gives 34,010 cells, 32,584 logic cells by the
sign-off's count and 7,518 registers (5.0: 33,865 and 32,326). The floorplan
check measures 52.83% at the start of placement and 55.36% placed, inside
53% within 1.5 points on 5.0's outline (5.0: 52.79%).

The first placement at 8.00 ns missed by 1.54 ns, on a front end's late-event
comparator whose cells lay strung along the channel between bank columns 2
and 3. With ideal clocks the bank reads were the worst paths, and the
timing-driven placer spent its weight on them. Placed with the same netlist
at 8.70 ns the design kept +0.52 ns. Before the tree the constraints now give
the banks the advance that the tree will give them (``BANK_ADVANCE_ESTIMATE``,
0.5 ns) and take it off once the tree is built. Placement then keeps +0.32 ns
at 8.00 ns.

The engine's stages are left where the placer puts them. Three attempts at a
data-flow order, each held by regions of the bands and bank columns found from
the banks (``flow/regions.tcl``, removed in release 6.1 and kept in
``898c770``) through global placement only, were judged at placement or
global route:

.. list-table::
   :header-rows: 1

   * - Held
     - Result
   * - all eight front ends under their bank columns, south band
     - global route overflowed out of the band: 3,921 nets to cross its top
       edge against 2,003 tracks
   * - the front ends of channels 0 and 1 only
     - 17% more wire at global route (20.99% of the tracks against 17.89%),
       congestion 373 against 18, three spare flops 0.106 to 0.135 ns late,
       and a cell 204.4 um from a spare cluster beside the outer bank column
   * - divider, filter and peak search westward in the central band
     - placement 1.34 ns short (the filter's sum), and 0.98 to 1.88 ns with
       front ends held as well; the divider's registers held, its logic left
       behind

The front ends are drawn east by what they share. On the 6.0 layout front end
0's registers lie around x = 935 um (650 to 1,430 um), its event pins under
bank column 0 at x = 179 to 375 um. Its registers share nets with those of
front ends 1 to 3 on 441 pins and with the register file and frame control on
56, against 11 for its own update unit: the calibration writes and the frame's
controls go to all eight front ends from the middle of the die. The central
band cannot hold every engine stage, so the divider overflows into the north
band.

``doc/layout_1k.png`` (6.0) shows the arrangement of 5.0 with one change: the
peak search in the central band west, the divider partly in the central band
west of the middle and mostly in the north band east of the middle and down
the channels between bank columns 1 and 2 and 2 and 3, the filter in the middle
of the central band (in 5.0 west of the divider's central cells, in 6.0 east of
them), the result FIFO in the north band west and down the channel between
columns 0 and 1, frame control and the register file east of the middle, and
the front ends in the south band from bank column 1 eastwards, in the central
band east and in the channels beside the lower row. The south band under bank
column 0 is nearly empty in both.

Clock tree
----------

The tree keeps 5.0's trunk, branches, leaves and gate levels. Before the tree
the plan expected 5.0's insertion delay (2.039 / 1.249 / 0.812 ns) with the
banks retapped, at most about 2.16 ns at the slow corner.

.. list-table:: Latest ``clk`` sink (ns)
   :header-rows: 1

   * - Corner
     - Expected
     - 6.0
     - 5.0
   * - slow
     - 2.04 to 2.16
     - 2.141
     - 2.039
   * - typical
     - about 1.25 to 1.32
     - 1.319
     - 1.249
   * - fast
     - about 0.81 to 0.86
     - 0.851
     - 0.812

Spare cells
-----------

The channel clusters sit halfway along their bank rows
(``SPARE_CHANNEL_OFFSETS``). At 150 and 100 um from the rows' ends, a trial
layout left a channel cell 229.5 um from a cluster; halfway along, the
farthest channel cell lies 195.7 um away. ``make LEVEL=tof_hist_1k
spare-reach-cases`` puts 5.0's clusters back into a copy of the DEF, and the
check fails there; on 5.0's own DEF it fails at 253.2 um with 1,811 cells
over 200 um. The 512-bin layout of release 4.0 has channel cells up to
298.6 um from a cluster in its 88 um channels, so its level keeps 300 um.

The tree gives each spare gate a leaf buffer of its own. The flow keeps that
leaf and moves its input, as the tree is built, to the tree net that brings
the gate's flops nearest the mean arrival of the functional flops round them
(``flow/spare_leaves.tcl``); a gate still early by more than 50 ps gets a
second buffer. On the placement's estimate every gate then lay within
-0.095 to +0.066 ns. Routed, four flops came 0.113 to 0.176 ns off on a trial
layout, since the estimate does not know the routed wires, so the routed taps
still run: they move the leaf's input, only to a net with a load within
150 um and for 20 ps of estimated gain. A move 230 um to a register-clock
leaf had come 0.23 ns earlier than estimated.

.. list-table::
   :header-rows: 1

   * - Spares
     - 6.0
     - 5.0
   * - farthest cell, bands / channels / beside the outer columns
     - 195.7 / 195.7 / 175.4 um
     - 195.8 / 253.2 um
   * - worst spare flop against its region, slow / typical / fast
     - -0.092 / -0.072 / -0.061 ns
     - +0.059 / -0.043 / -0.034 ns

The arrival rule holds on this layout with 8 ps to spare at the slow corner.
Two trial layouts stopped on the way. The first leaf step stopped at the tree
(no tree net within reach for a channel cluster's gate, whose own leaf it had
not counted), and the routed taps then stopped when they tried to give a kept
leaf a stronger cell, so the taps now leave held drivers alone.

The leaves make a tap always possible, but the rule is still met by a routed
correction rather than by the leaf choice alone.

Timing
------

The worst setup path at the slow corner is bank 0's read of
``g_channel[0].u_update.rd_data[15]``: +0.345 ns at 8.00 ns and +1.045 ns at
8.70 ns, with the bank 0.502 ns ahead of its read register in the sign-off's
timing. The engine keeps +0.825 ns at 8.00 ns on the divider's term product.
Hold at the fast corner is +0.076 ns.

Power
-----

``make LEVEL=tof_hist_1k power`` and ``power-115`` measure the standard cells
at the typical corner over the bench's windows of 74,391 cycles, each at its
grade's clock. At 8.00 ns ``reg_clk`` is exactly five core periods, so in the
125 MHz windows every ``reg_clk`` edge meets ``clk`` at one phase, 1.0 ns
before it; the bench's functional and crossing runs stay at 8.70 ns in both
sign-off configurations (DR-45).

.. list-table:: Standard cells, mW
   :header-rows: 1

   * - Window
     - Estimate, 125 MHz
     - 6.0, 125 MHz
     - 6.0, 115 MHz
     - 5.0, 115 MHz
   * - full load
     - 20.79
     - 21.127
     - 19.430
     - 19.118
   * - two channels
     - 8.08 (38.9%)
     - 8.320 (39.4%)
     - 7.654 (39.4%)
     - 7.430 (38.9%)
   * - idle
     - 2.32 (11.1%)
     - 2.546 (12.1%)
     - 2.344 (12.1%)
     - 2.130 (11.1%)

99.3% of the flops sit behind clock gates (7,519 of 7,573). The breakdown puts
the difference from the estimate in the spares: their gates, leaves and the
111 buffers that serve them alone take 0.484 mW at full load and 0.478 mW idle
at 125 MHz, against 0.23 mW scaled from 5.0's 51 buffers, and the clock tree
takes 5.48 mW against 5.42 mW scaled. The two-channel ratio keeps 0.22 mW of
margin to 40% at 125 MHz, for power added to every window. The sign-off's
power, banks included, is 53.33 mW at 125 MHz and 48.88 mW at 115 MHz. At 115
MHz the full load lies above 4.0's bound for the 512-bin build (19.28 mW),
which does not apply to the derivative.

``make LEVEL=tof_hist_1k glitch`` runs the full-load window at 125 MHz with
typical delays beside a zero-delay run: the timed run toggles 12.8% more
(338.6 million against 295.1 million toggles), most in the divider (39.5%),
the register file (37.5%) and frame control (34.6%), and its standard cells
take 22.039 mW against 20.910 mW, 5.4% more. Both runs pass the bench's
checks over the window, with no timing violation. On release 5.0's layout the
same run gave 13.0% and 5.5%. The power figures above rest on zero-delay
activity.

IR drop and chains
------------------

The sign-off's static drop at its power is 0.538 mV (0.045%) at 125 MHz and
0.495 mV (0.041%) at 115 MHz. ``make ir-estimate`` feeds the straps only where
the chip's TopMetal2 straps would cross them: 0.94 mV at an 800 um pitch,
2.30 mV from the edges and at most 6.67 mV (0.56%) from the north edge alone.
The scan chains hold 1,071 flops in chain 0, 1,072 in chains 1 to 6 and 70 on
``reg_clk``, as in 5.0; ``make scan-shift`` shifts a pattern through each,
and ``make reset-check`` takes the RTL and the routed netlist from X to
known outputs.

Against release 5.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.0 at 8.70 ns
     - 6.0 at 8.70 ns
     - 6.0 at 8.00 ns
   * - cells after synthesis, logic cells
     - 33,865, 32,326
     - 34,010, 32,584
     - the same
   * - utilization at the start of placement
     - 52.79%
     - 52.83%
     - the same
   * - setup, slow corner
     - +0.655 ns
     - +1.045 ns
     - +0.345 ns
   * - hold, fast corner, ``func`` / ``shift``
     - +0.079 / +0.078 ns
     - +0.098 / +0.076 ns
     - the same
   * - insertion delay, slow / typical / fast
     - 2.039 / 1.249 / 0.812 ns
     - 2.141 / 1.319 / 0.851 ns
     - the same
   * - bank advance (slow), need
     - 0.236 to 0.517 ns, -0.37 to -0.40
     - 0.693 to 0.916 ns, -0.37 to -0.33
     - the same, +0.33 to +0.37
   * - port B setup (slow)
     - 2.388 to 3.518 ns
     - 2.359 to 3.305 ns
     - 1.659 to 2.605 ns
   * - spare flop against its region, slow
     - +0.059 ns
     - -0.092 ns
     - the same
   * - farthest cell from a cluster, bands / channels
     - 195.8 / 253.2 um
     - 195.7 / 195.7 um
     - the same
   * - full load, two channels, idle
     - 19.118 mW, 38.9%, 11.1%
     - 19.430 mW, 39.4%, 12.1%
     - 21.127 mW, 39.4%, 12.1%
   * - sign-off power with banks
     - 48.59 mW
     - 48.88 mW
     - 53.33 mW
   * - static IR drop
     - 0.802 mV
     - 0.495 mV
     - 0.538 mV

Sign-off
--------

``signoff run signoff/tof_hist_1k_125.toml --record`` and
``signoff/tof_hist_1k.toml --record`` on the 6.0 layout (DEF ``93907ebb``):

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tof_hist_1k_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tof_hist_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

One ``make signoff`` on a clean clone of ``60a971c`` with ``build/`` empty
took 156 minutes and ended ``PASS make signoff: release 4.0's 512-bin DEF,
tof_hist_140 tof_hist tof_hist_1k_125 tof_hist_1k and the own checks of
tof_hist tof_hist_1k``. It rebuilt the DEFs ``f0398abc`` and ``93907ebb`` byte
for byte, and each configuration gave ``SIGNOFF PASS`` with 30 checks passed
under ``--release``.

A first clean-clone run from ``cb47e91`` failed the record check of
``tof_hist_1k_125``, because that commit did not yet hold the configuration's
rows in ``runs/signoff.csv``; it was stopped during the fourth sign-off run and
started again from ``60a971c``.

The kit's extra DRC rules (``signoff run signoff/tof_hist_1k_125.toml --only drc
-D decks=full``) passed on the 6.0 layout: 862 rules, no marker, 8,054 s on
one core for the extra decks.

``.ci/run`` on a clean clone of ``60a971c`` with an empty HOME gave 19 passed,
0 failed in 11.9 minutes, beside a clean-clone sign-off run on the same
machine.

The first record run of the 125 MHz configuration failed its power and drop
checks: the workload ran the bench at the design file's 8.70 ns against the
mode's 8.00 ns. The configuration now passes ``+period_ns=8.00`` to the power
run alone.

Failed or unchecked
-------------------

* The spare arrival rule holds with 8 ps to spare at the slow corner, by the
  routed taps. The leaf chosen on the placement's estimate alone left four
  flops 0.113 to 0.176 ns off on a trial layout.
* The engine's stages and the front ends are not in data-flow order (above).
* The glitch share rests on one timed run of the full-load window at 125 MHz.
* Density rules were not run.
* The views are written at 8.00 ns; the 115 MHz grade reads the same
  constraints with ``CORE_PERIOD`` at 8.70, and ``make view-check`` ran at the
  125 MHz grade only.
* ``flow/spare_leaves.tcl`` repeats five procedures of ``flow/spare_taps.tcl``,
  and ``flow/regions.tcl`` the band bounds of ``flow/spares.tcl``; they were
  not factored out in this release.
