Run 20: release 4.0, power recovery on a new layout with 3.1 in main
====================================================================

Release 4.0 lays the block out anew from main, which now holds the 3.1
channel mask in its RTL, model, bench and cases, and recovers standard-cell
power from a breakdown measured on the 3.1 layout. Ports, pin positions,
outline and abstract are those of 3.1. Figures are from the layout whose DEF
begins ``f0398abc``, which every build of the release commit gave byte for
byte, unless a line says otherwise.

One ``make signoff`` on a clean clone with ``build/`` empty (66 minutes, exit
0), of the commit whose design, flow and check files are those of
``b6838d5`` but for the spare arrival check's stricter handling of a missing
arrival, rebuilt this DEF and ended in both passes under the release bars,
with every own check and its cases passing. The stricter check then passed on
the same layout at every corner. ``.ci/run`` on a clean clone of the same
files with an empty HOME: 12 passed, 0 failed, 5.9 minutes.

From that run::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   slow: 41 spare flops, worst spare_22_flop_0/CLK off by +0.075 ns from its region's mean (window 0.100 ns)
   full_load_mw         22.889  standard cells, 70295 cycles of test=workload
   idle_mw               2.273    9.9% of full load, limit 15%
   full_load_mw         18.793  standard cells, 70295 cycles of test=workload
   idle_mw               1.873   10.0% of full load, limit 15%
   PASS views: the abstract beyond antenna figures, and the models' pins and arcs, are those of release 3.1
   SPARE GATES PASS
   MASK GATE PASS
   13 of 13 mutants killed

Sources
-------

The first commit (``4f5f333``) applies the 3.1 patch to ``rtl/``, ``model/``,
``tb/`` and ``tests/cases/``, so the bench equals the locked 3.1 bench, and
removes the patch, its copy rules, the mask fit and the 3.1 sign-off
configurations. ``.ci/run`` passed on it (12 of 12). Releases 3.0 and 3.1 are
rebuilt with ``git checkout 0c8a32f && make signoff``. The routing of changed
nets from a list of pin changes, the netlist change check, the changed-path
and changed-net timing and the GDS layer comparison stay for the next
metal-only change (``make change-final CHANGE=build/NAME``). No RTL changed
after the merge, so the locked bench, cases, coverage and mutants judge 4.0
as they judged 3.1.

Breakdown of 3.1
----------------

``make power`` and ``make power-115`` on the 3.1 layout (``BUILD`` and
``SIGNOFF_OUT`` of 3.1), before any change. Each cell's row holds the
switching of the nets it drives. Register clock pins are the flops' internal
power in a second report of the window with every flop pin but the clock
still.

.. list-table:: Release 3.1, standard cells, typical corner, mW
   :header-rows: 1

   * - Group
     - 140 full
     - 140 two ch.
     - 140 idle
     - 115 full
     - 115 two ch.
     - 115 idle
   * - Clock tree buffers and nets
     - 8.411
     - 3.837
     - 2.047
     - 6.910
     - 3.156
     - 1.687
   * - Clock gates
     - 0.599
     - 0.227
     - 0.078
     - 0.492
     - 0.186
     - 0.064
   * - Register clock pins
     - 5.581
     - 2.156
     - 0.138
     - 4.582
     - 1.771
     - 0.115
   * - Register data and internal
     - 4.137
     - 1.058
     - 0.005
     - 3.396
     - 0.870
     - 0.005
   * - Logic, front ends
     - 2.137
     - 0.495
     - 0.001
     - 1.754
     - 0.407
     - 0.001
   * - Logic, bin update
     - 1.032
     - 0.271
     - 0.000
     - 0.847
     - 0.223
     - 0.000
   * - Logic, divider
     - 0.209
     - 0.054
     - 0.001
     - 0.172
     - 0.044
     - 0.001
   * - Logic, the other seven units
     - 0.154
     - 0.058
     - 0.001
     - 0.127
     - 0.048
     - 0.001
   * - Event ports, buffers, input registers
     - 3.257
     - 0.868
     - 0.055
     - 2.673
     - 0.712
     - 0.046
   * - Hold buffers at the bank inputs
     - 0.054
     - 0.038
     - 0.000
     - 0.044
     - 0.031
     - 0.000
   * - Spares and their buffers
     - 0.517
     - 0.516
     - 0.514
     - 0.426
     - 0.424
     - 0.423
   * - Total
     - 26.087
     - 9.577
     - 2.841
     - 21.422
     - 7.871
     - 2.342

The sign-off's own split of 3.1 (its whole ``workload`` run, not the
window) was clock 8.687, sequential 12.052, combinational 3.722 and macro
33.011 mW at 140 MHz, and 7.160, 9.938, 3.070 and 27.345 mW at 115 MHz.

The clock tree was a third of full load and 72% of idle. Its leaf clusters of
about seven registers were driven by ``buf_8``, ``buf_16``, ``inv_8`` and
``inv_16`` cells, the only cells that the tree could use. The spare flops
took 18% of idle on ungated leaves. The logic outside the front ends and the
bin update was 0.4 mW, and the hold buffers at the bank inputs 0.05 mW; the
delay cells on the event ports (0.24 mW) stay, since their budget counts from
the mean arrival at the port registers (DR-34).

Glitch share
------------

``make glitch`` simulates the routed 3.1 netlist with the typical delays of
the sign-off's extraction, beside a zero-delay run of the same harness, over
the power check's whole full-load window (61,015 to 562,921 ns, 70,295
cycles). The harness (``tests/glitch``) wraps the bench and its bank model
unchanged: the netlist's data and control inputs arrive 1.18 ns late, the
typical insertion delay, and the banks' read data after their typical access
time from the SDF (3.813 ns rising, 3.751 ns falling), since the bank clock
leads its read registers by 0.28 to 0.48 ns at typical (DR-32). The
simulator annotated the SDF onto the kit's cell models (41,900 of 41,908
cells, the banks aside). The activity counts only if the bench's checks pass
over the window::

   timed: WINDOW checks at 562920.999 ns, cycle 78840: 529112 events, 16 result words compared, 16 register reads, 480029 bank reads
   timed: WINDOW PASS
   zero: WINDOW PASS

.. list-table:: Toggles over the full-load window, release 3.1, typical corner
   :header-rows: 1

   * - Unit
     - Zero-delay
     - Timed
     - Glitch share
   * - Front ends
     - 107,652,898
     - 131,879,501
     - 18.4%
   * - Bin update
     - 47,344,618
     - 51,613,642
     - 8.3%
   * - Divider
     - 9,571,613
     - 15,845,328
     - 39.6%
   * - Filter
     - 1,555,595
     - 2,039,909
     - 23.7%
   * - Frame control
     - 3,694,904
     - 5,649,730
     - 34.6%
   * - Peak search, engine, results, registers
     - 2,816,664
     - 2,976,332
     - 5.4%
   * - Clock, ports, scan enable, resets
     - 95,589,070
     - 95,589,244
     - 0.0%
   * - All
     - 268,225,362
     - 305,593,686
     - 12.2%

On the sign-off's typical SPEF the full-load window takes 25.883 mW on
zero-delay activity and 27.018 mW on timed activity (+4.4%); the banks take
37.019 and 37.138 mW. The power check reads 26.087 mW on the same activity
because it takes the flow's extraction. Most glitches are in the front ends
(24.2 of the 37.4 million) and the divider. They add 1.14 mW, which the
targets, judged on zero-delay activity, do not see, and no measure below acts
on them. ``make glitch-cases``
runs the window with the bank access time at zero and fails on all 16 result
words of the first frame. The same run on the 4.0 layout (``make glitch``,
its sign-off SPEF) passed its window checks and gave 11.6% of toggles as
glitches (front ends 18.1%, bin update 6.1%, divider 39.2%), and 22.689 mW
on zero-delay against 23.832 mW on timed activity (+5.0%).

Measures
--------

Each measure was chosen from the breakdown, with the saving expected before
the layout that made it. The savings are measured by the power check at
140 MHz on the layouts in turn, which differ in more than the measure, so
each is also read in the group it acts on.

.. list-table:: Layouts in turn, 140 MHz, mW, and utilization at the start of placement
   :header-rows: 1

   * - Layout
     - Change
     - Full load
     - Two channels
     - Idle
     - Utilization
   * - 3.1 (run 19)
     - 3.0 layout with the mask on spares
     - 26.087
     - 9.577
     - 2.841
     - 54.34%
   * - 4.0 b
     - mask in the logic, tree with ``buf_2`` leaves
     - 23.765
     - 8.572
     - 2.328
     - 54.41%
   * - 4.0 b, recovered
     - the same with power recovery
     - 23.718
     - 8.554
     - 2.328
     - 54.41%
   * - 4.0 d
     - seven spare gates, the floorplan's buffer chains removed
     - 22.228
     - 8.127
     - 1.877
     - 54.41%
   * - 4.0
     - a spare gate for each group, taps held to the regions
     - 22.889
     - 8.545
     - 2.273
     - 54.42%

.. list-table:: Measures
   :header-rows: 1

   * - Measure
     - Cause in the breakdown
     - Expected
     - Measured
     - Area at the start of placement
   * - Clock tree leaves from ``buf_2`` (measure 2)
     - clock tree 8.41 mW full, 2.05 mW idle; leaves four to eight times
       stronger than their loads
     - 1.7 mW full: the tree's own power fell by 20% in a trial on the 4.0
       placement (14.6 to 11.6 mW at slow with every clock running)
     - clock tree group 8.41 to 5.76 mW full, 2.05 to 1.72 mW idle; full
       load 26.09 to 23.77 mW with the mask merged
     - none (the tree is built after placement); 1,974 tree cells against 1,660
   * - Spare flops behind gates (measure 1)
     - spares 0.52 mW in every window
     - 0.4 mW in every window
     - spares group 0.52 to 0.18 mW; 0.04 mW with seven gates, where six flops
       missed the 100 ps rule
     - 26 gates with their ties, 1,179 um2 (0.045 points)
   * - Sizing recovery after routing (measure 4)
     - logic outside the clock 4.0 mW full
     - 0.2 to 0.4 mW
     - 0.047 mW (1,280 cells resized, 2,896 um2 less); left out of the flow
     - none (after routing)
   * - Data gating (measure 3)
     - logic of the other seven units 0.15 mW full; the front ends and the
       bin update use their results on every cycle at full load
     - under 0.1 mW
     - not made
     - none
   * - Hold buffers at the bank inputs (measure 5)
     - 0.054 mW full (48 cells)
     - under 0.05 mW
     - not made; 188 cells and 0.148 mW on 4.0, where the tree came later
     - none

With a gate for each branch of the tree (seven), the spare flops took
0.037 mW in idle, but the functional arrivals differ by more than 0.2 ns along
a band, and six spare flops ended 116 to 131 ps off their regions. A gate for
each cluster holds each flop to its neighbours, at 0.17 mW in idle: the 26
gates' clock pins sit on the ungated tree, and the buffers that serve the
spares alone are 35, against 58 on layout 4.0 b. The floorplan's setup repair, which timed
the unbuffered reset on wire load models and strung 967 buffers (one chain
of 70 to channel 7's read registers, whose recovery then missed by 1.198 ns
at placement), was replaced by the flow's buffer removal
(``REMOVE_ABC_BUFFERS``); layout 4.0 d shows what that took off the logic.
Utilization at the start of placement is 54.42%, 0.08 points (2,100 um2)
under the rule's 54.5%.

Recovery and the room for metal-only changes
--------------------------------------------

Recovery ran on the routed design against a clock tightened by 0.5 ns, with
the cones of the endpoints already under 0.5 ns at 7.14 ns held (DR-31). On
layout 4.0 b it resized 1,280 cells (1,218 down) and held 577 cells for the
144 endpoints under 0.5 ns. Setup slack at the slow corner at 7.14 ns, on the
router's extraction, endpoints per bin:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Before
     - After
   * - under 0.1
     - 11
     - 11
   * - 0.1 to 0.2
     - 10
     - 9
   * - 0.2 to 0.3
     - 75
     - 75
   * - 0.3 to 0.4
     - 22
     - 23
   * - 0.4 to 0.5
     - 26
     - 22
   * - 0.5 to 0.75
     - 87
     - 109
   * - 0.75 to 1.0
     - 155
     - 141
   * - 1.0 to 1.5
     - 777
     - 409
   * - 1.5 to 2.0
     - 1,633
     - 1,317
   * - 2.0 to 3.0
     - 3,590
     - 4,237
   * - 3.0 and above
     - 16,758
     - 16,791

It saved 0.047 mW. On the next layout the router took the whole repair back
for a 4 to 5 ps overshoot at the tightened clock. With a 30 ps guard it ran,
but held endpoints still lost up to 11 ps through their neighbours' new
routes, one of them from 0.507 to 0.497 ns. The stage was left out of the
flow; the room for later changes stands as placement and repair leave it.

Spare gates and arrival
-----------------------

Each of the 25 clusters and the register block has a ``sg13g2_slgcp_1``
among its cells with its ``GATE`` on a tie-low and a free tie-high beside it,
``SCE`` on ``scan_en``. On the routed and extracted layout a gate whose flop
is late moves its ``CLK`` to the tree net whose nearest load brings the flop
nearest its region, with the wire to that load priced at 0.5 ps/um, and a
gate whose flop is early drives it through a ``buf_1`` beside it (four
gates). The first tap rule, which took a net's arrival at its nearest load
as the gate's, put two gates 250 um from their new leaf and 0.23 ns later
than foretold, once the leaves were ``buf_2`` cells.

::

   slow: 41 spare flops, worst spare_22_flop_0/CLK off by +0.075 ns from its region's mean (window 0.100 ns)
   typ: 41 spare flops, worst spare_00_flop_0/CLK off by +0.043 ns from its region's mean (window 0.100 ns)
   fast: 41 spare flops, worst spare_00_flop_0/CLK off by +0.024 ns from its region's mean (window 0.100 ns)
   spare gates open_rf: 16 of 41 spare flops loaded over 16 cycles
   SPARE GATES PASS
   events window: channel 3 (masked) update gate clock _01283_: 0 toggles
   MASK GATE PASS

Against 3.1
-----------

.. list-table:: Release 3.1 (run 19) and 4.0
   :header-rows: 1

   * - Figure
     - 3.1
     - 4.0
   * - Full load, 140 / 115 MHz (limit 23.48 / 19.28 mW)
     - 26.087 / 21.422 mW
     - 22.889 / 18.793 mW (-12.3%)
   * - Two channels, 140 / 115 MHz (limit 40%)
     - 9.577 / 7.871 mW, 36.7%
     - 8.545 / 7.019 mW, 37.3% / 37.4%
   * - Idle, 140 / 115 MHz (limit 2.41 / 1.99 mW, 15%)
     - 2.841 / 2.342 mW, 10.9%
     - 2.273 / 1.873 mW (-20%), 9.9% / 10.0%
   * - Spares in idle, 140 MHz
     - 0.514 mW
     - 0.173 mW
   * - Flops behind clock gates
     - 98.9% (7,403 of 7,482)
     - 99.3% (7,444 of 7,498)
   * - Clock tree group, full / idle, 140 MHz
     - 8.411 / 2.047 mW
     - 5.757 / 1.723 mW
   * - Register clock pins, full / idle, 140 MHz
     - 5.581 / 0.138 mW
     - 5.679 / 0.236 mW
   * - Sign-off power, 140 / 115 MHz
     - 57.47 / 47.51 mW
     - 54.37 / 44.95 mW
   * - Sign-off split at 140 MHz: clock, sequential, combinational, macro
     - 8.687, 12.052, 3.722, 33.011 mW
     - 5.944, 11.667, 3.746, 33.011 mW
   * - Sign-off split at 115 MHz
     - 7.160, 9.938, 3.070, 27.345 mW
     - 4.897, 9.620, 3.090, 27.345 mW
   * - Setup, slow corner, 7.14 / 8.70 ns
     - +0.127 / +1.687 ns
     - +0.142 / +1.702 ns
   * - Hold, fast corner, func / shift
     - +0.084 / +0.054 ns
     - +0.125 / +0.111 ns
   * - Insertion delay, slow / typical / fast (limit 2.7 ns)
     - 1.893 / 1.180 / 0.779 ns
     - 2.257 / 1.395 / 0.912 ns
   * - Port skew (sign-off clocks)
     - 0.097 ns (3.0)
     - 0.184 ns
   * - Bank clock ahead of its read registers, slow
     - 0.45 to 0.79 ns
     - 0.42 to 0.55 ns (needs 0.26 to 0.30)
   * - Port B setup slack per bank, slow
     - 0.94 to 2.34 ns
     - 1.04 to 2.28 ns
   * - Worst spare flop arrival against its region
     - not checked
     - +0.075 ns slow, +0.043 typ, +0.024 fast
   * - Wire length
     - 2,606,950 um
     - 2,538,114 um
   * - Standard-cell area without the banks (sign-off's ``cell_area_um2``)
     - 827,277 um2
     - 828,441 um2
   * - Cells after synthesis
     - 33,796
     - 33,796
   * - Utilization at the start of placement
     - 54.34% (3.0)
     - 54.42%
   * - Spare cells
     - 445 cells, 6,345 um2
     - 523 cells, 7,524 um2 with 26 gates
   * - Static IR drop, 140 / 115 MHz
     - 0.941 / 0.773 mV
     - 0.796 / 0.656 mV
   * - Scan chains, clk / reg_clk
     - 1,058 and 1,059 / 70
     - 1,061 and 1,062 / 70

Power is the power check's at the typical corner over the bench's windows,
the rest from the sign-off and the own checks of the 4.0 layout. The check did
not change, so 3.1's figures stand as the baseline. The tree's insertion delay
grew by 0.36 ns at the slow corner with the weaker leaves, within the limit,
and the slower clock edges at the registers raised their clock-pin power by
2% at full load and 0.1 mW in idle. The hold buffers at the bank inputs grew
from 48 to 188 cells (0.148 mW at full load).

The drop estimate with a chip grid (``make ir-estimate``, activity of the
full-load window, 59.91 mW with the banks) feeds the TopMetal1 straps only
where chip straps on TopMetal2 cross them. Fed at every crossing of a 50 to
800 um grid the worst drop is 0.73 to 1.16 mV (under 0.1%); fed from the
edges alone 2.58 mV (0.22%), and from the north or south edge alone 6.89 and
5.90 mV (0.57% and 0.49%), all well within 3%.

The worst setup paths at the slow corner on the sign-off's parasitics (``make
worst-paths`` on each grade's sign-off output) are those of 3.1 in kind. At
7.14 ns the input ``res_ready`` to ``u_results.held[4]`` keeps +0.142 ns
(nine cells, 1.771 ns, after the 4.3 ns input delay), and the bank read of
channel 0 to ``g_channel[0].u_update.rd_data[4]`` +0.159 ns (6.710 ns from
``A_CLK`` with the derate). At 8.70 ns the same two paths lead with +1.702
and +1.719 ns.

The kit's extra DRC rules (``signoff run signoff/tof_hist_140.toml --only drc
-D decks=full``) passed on the 4.0 layout: 862 rules, no marker, 4,737 s.

The breakdown of 4.0 at 115 MHz, full load / two channels / idle, mW: clock
tree 4.729 / 2.496 / 1.418, clock gates 0.380 / 0.153 / 0.064, register clock
pins 4.662 / 1.851 / 0.195, register data 3.247 / 0.885 / 0.005, front ends
1.807 / 0.446 / 0.001, bin update 0.653 / 0.223 / 0.000, event ports 2.723 /
0.715 / 0.046, hold buffers at the banks 0.122 / 0.005 / 0.000, spares 0.147 /
0.144 / 0.142.

What failed or went unchecked
-----------------------------

* Power recovery by sizing after routing was left out (above). The setup
  slack of the 4.0 layout under 0.5 ns at 7.14 ns is as placement and repair
  left it, so a later metal-only change near those paths has less room.
* The spares keep 0.17 mW in idle, in the 26 gates' clock pins and four
  delay buffers. One gate a branch kept 0.04 mW but missed the arrival rule.
* The hold buffers at the bank inputs grew from 48 to 188 cells with the
  slower tree; fewer of them (measure 5) was not tried.
* The glitch share was measured on 3.1 at the typical corner and 140 MHz
  alone, with the banks' access time fixed; glitches inside the banks are not
  counted.
* The masked channel's gate check reads one case (``mask_one``) at 140 MHz on
  zero-delay activity. Its failing case is caught by the enable's structure:
  the copy's update gate does not open, since the channel's parent gate also
  takes the mask.
* The first full ``make signoff`` on a clean clone of ``eab4689`` passed both
  sign-offs and stopped at the view check: the spare gates' case analysis had
  reached the hand-off constraints with pins inside the block. ``ca5c13c``
  keeps it out.
* The kit's extra DRC rules ran on the layout of the working tree (DEF
  ``f0398abc``, the one the clean clones rebuilt), not inside ``make
  signoff``. Density rules were not run (no fill).
