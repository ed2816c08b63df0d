Run 21: release 5.0, the 1,024-bin derivative beside main's 512-bin build
=========================================================================

Release 5.0 builds ``tof_hist_1k``, 1,024 bins per channel in 1024x16 banks,
from the RTL, model, bench and flow of main, and keeps the 512-bin build at
release 4.0. The derivative is judged at 115 MHz only. Figures of the
derivative are from its release layout, whose DEF begins ``39822321`` (RTL of
``cd79e0d``), those of the 512-bin build from ``f0398abc``, unless a line says
otherwise. The derivative's first layout (DEF ``5ce9697f``, RTL of
``7f9d6a2``) missed two targets, the two-channel ratio and the spare arrival
rule; its figures stand beside the release layout's where they differ, and
Power gives the change between them.

Sources and the 512-bin build
-----------------------------

One parameter, ``BIN_BITS``, sets the widths of the bin, the sweep, the
readout counter and the engine's marks, and the define ``TOF_HIST_1K`` in
the derivative's design description sets it to 10 (specification, The
1,024-bin build). The window span and the front end's distance grow with it
(DR-38), bin bit 9 goes to bit 47 of the peak word, and the bank wrapper takes
the 1024x16 under the define, so the bank instance keeps its path. The
512-bin netlist that synthesis gives from the parameterized RTL equals that of
release 4.0 byte for byte, and ``make equiv-4-0`` proves it equal to the RTL
of ``4340dd1``. Its bench runs print 4.0's figures and words.

The 512-bin layout was built again with ``make final`` from the flow files of
release 5.0, whose spare and tap settings for the 512-bin build keep those of
4.0: its synthesized netlist, placed design and final DEF equal 4.0's, the DEF
``f0398abc`` byte for byte. Main is therefore not signed off anew beyond
``make signoff`` on the release commit.

Outline
-------

Synthesis at 8.70 ns gave 33,886 cells, 32,379 logic cells by the
sign-off's count, for the first layout (4.0: 33,796 and 32,487 at 7.14 ns). The floorplan check
measured 727,100 um2 of standard cells with scan flops and spares at the start
of placement, so 1,241,231 um2 of banks and the 53% rule give
3,713,800 um2 of core, 2,437.6 by 1,523.5 um at 1.6:1, rounded up to 5,090
sites by 404 rows: a core of 2443.20 x 1527.12 um and a die of 2462.40 x
1549.80 um (3,816,228 um2, within the limits' 3.68 to 3.98 mm2). Utilization
at the start of placement is 52.76%. The outline was derived on the RTL of
``834b4fc``. The delay line gating below came later and added 190 logic cells
by the flow's count; the release layout starts at 52.76% as well, inside the
rule, so the outline stood, and the RTL was frozen at ``7f9d6a2``. The
divider's zero skip (Power) changed the RTL after the first layout: 33,865
cells, 32,326 logic cells, 7,518 registers, and 52.79% at the start of
placement, still inside the rule, so the outline stands for the release
layout, and the derivative's RTL is frozen at ``cd79e0d``.

Floorplan
---------

The floorplan script of main takes the bank's size from its LEF. The bands are
244.6, 289.1 and 142.7 um tall and the five channels between and beside the
bank columns 166.2 to 166.7 um wide, against 88 um in 4.0. The engine does not
fit the central band, and the placer puts most of the divider in the north
band east of the middle, with its cells down the middle channel beside the
clock trunk and down the channel between columns 2 and 3, and the peak search
in the central band west. The picture is
``doc/layout_1k.png`` (``make LEVEL=tof_hist_1k layout-picture``).

Setup at 8.70 ns keeps +0.655 ns at the slow corner (sign-off; first layout
+0.620 ns). The worst paths at the slow corner (``make LEVEL=tof_hist_1k
worst-paths`` on the sign-off's parasitics) are the bank reads that DR-39
foresaw: bank 1 to ``g_channel[1].u_update.rd_data[7]`` keeps +0.655 ns, and
``rd_data[4]`` and ``rd_data[5]`` +0.657 ns, with the read register at the
data pins and bank 1 the least ahead of its registers (0.236 ns). On the first
layout the same bank's ``rd_data[12]`` and ``rd_data[11]`` kept +0.620 ns.
Hold at the fast corner is +0.079 ns in ``func`` (the register port's
``reg_addr[2]``) and +0.078 ns in ``shift``.

Bank timing
-----------

The 1024x16's read is 7.28 ns at the read register's load at the slow corner,
7.64 ns with the derate, so a bank needs an advance of -0.35 ns at 8.70 ns
(specification, Bank timing of the 1,024-bin build). ``make LEVEL=tof_hist_1k
insertion-delay`` derives -0.366 to -0.397 ns from each bank's worst read path
at the slow corner, and the banks run 0.236 to 0.517 ns ahead of their read
registers, with both clock pins of each bank on one net, 0 ps apart. Port B
setup slack is 2.388 to 3.518 ns at the slow corner. On the first layout:
needs -0.334 to -0.406 ns, banks 0.221 to 0.612 ns ahead, port B 2.257 to
3.779 ns.

Clock tree
----------

The trunk plan was committed before any tree of the derivative was read (a
trial tree on a scratch copy of the flow was running at the time;
specification, Clock tree of the 1,024-bin build): 2.45 to 2.6 ns expected at the slow corner, aiming at
2.5 ns. The measured insertion delay is below the plan at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Planned
     - Release layout, latest sink
     - First layout
     - 4.0
   * - slow
     - 2.45 to 2.6 ns
     - 2.039 ns
     - 2.139 ns
     - 2.257 ns
   * - typical
     - about 1.5 ns
     - 1.249 ns
     - 1.301 ns
     - 1.395 ns
   * - fast
     - about 1.0 ns
     - 0.812 ns
     - 0.830 ns
     - 0.912 ns

The scaling of DR-41 took 4.0's latest sink and added the longer path at
0.8 ps/um. The tree reached the far corners through the trunk's strong buffers
on Metal4 and Metal5, and its latest sink lies 0.12 ns (first layout) and
0.22 ns (release layout) under 4.0's. The latest sink at the slow corner is a
front end's dropped-event counter behind its own gate, at 2.018 ns in the
worst-path report.

Spare cells
-----------

The 39 clusters and the register block hold 775 cells; on the release layout
the farthest cell lies 195.8 um from a cluster in the bands and 253.2 um in
the channels, whose limit is 300 um (first layout 195.7 and 252.4 um). The spare arrival rule failed on the first layout for seven flops,
all late by 14 to 78 ps past the 100 ps window. Their gates sat on leaves far
from the flops around them, and a leaf with room for one more load lay nowhere
in reach. Nine layouts followed, each changing the taps from a cause read in
their log. Moving gates onto nets above the leaves slowed every leaf below
them, by up to 0.12 ns; several gates on one leaf moved it as a whole; far
taps came out up to 0.25 ns off the taps' estimate. The flow's settings for
the derivative now keep the taps on leaves without another spare gate, repeat
them from the routed timing for up to four rounds, give a late gate's leaf
buffer more strength, and put the channel clusters near the central band
among the update units' leaves.

.. list-table:: Spare flops outside the 100 ps window at the slow corner (``make LEVEL=tof_hist_1k insertion-delay``)
   :header-rows: 1

   * - Layout
     - Taps
     - Flops outside
     - Worst
   * - first
     - as in 4.0
     - 7
     - +0.178 ns
   * - second to fourth
     - aim at 20 ps, earlier nets through the delay buffer, reach 450 um,
       rounds
     - not run; the taps' own report after routing showed up to +0.264 ns
     -
   * - fifth
     - one moved gate a net, stronger leaf buffers
     - 8
     - +0.151 ns
   * - sixth
     - channel clusters near the central band
     - 4
     - +0.196 ns
   * - seventh
     - leaf nets alone
     - 4
     - +0.145 ns
   * - eighth
     - no leaf with another spare gate
     - 3
     - +0.166 ns
   * - ninth
     - also the net above the gate's own leaf
     - 7
     - +0.247 ns
   * - tenth (first layout of the release)
     - the eighth's settings again, the same DEF
     - 3
     - +0.166 ns
   * - release layout
     - the eighth's settings, on the RTL with the divider's zero skip
     - 0
     - +0.059 ns

The first layout left ``spare_10``, ``spare_33`` and ``spare_34`` 4, 66 and
7 ps past the window at the slow corner. The three gates lay by the hub at the
middle of the central band, where the region's flops are early and every leaf
within reach was full. A trial held the spare gates from the tree builder and
joined each to a leaf of the built tree (Power): the tree's ungated leaves lie
by the functional gates, up to 1.4 mm from the clusters, and the taps'
placement estimate put the spare flops 1.2 ns early to 0.7 ns late, so the
trial stopped at the tree and was dropped. The release layout, with the tap
settings unchanged and the RTL of the divider's zero skip, has every spare
flop inside the window: +0.059 ns (``spare_21``) at the slow corner, -0.043
and -0.034 ns at the typical and fast corners. The taps found leaves in reach
for the hub's gates on this tree (``spare_33`` +0.007 ns); the rule itself is
unchanged, so a later tree can meet the hub's full leaves again.

Power
-----

The derivative's workload is 4.0's: 65,535 shots at one a cycle and a tail of
600 cycles, with every channel at an event a cycle for full load. The readout
takes 8,225 cycles, and the window holds the frame, 74,391 cycles, since
``SHOTS`` stops at 65,535 and acquisition can no longer be sixteen times the
readout (DR-37).

Before the first layout, ``make power-phases`` measured 4.0's power by frame
phase at 115 MHz. The readout takes 24.77 mW of standard cells at full load and
19.63 mW with two channels, against 18.31 and 6.18 mW in acquisition, because
the engine's flops clock on every readout cycle. Scaled to the longer readout
this gave 40.3% for two channels, over the limit, so the peak search's 30-entry
delay line was gated in groups of five by ``SEPARATION`` in the 1,024-bin build
(at the workload's ``SEPARATION`` of 8, 10 of the 30 entries shift). The
readout's power is 1.35 times the eight-channel acquisition's, far above the
0.73 of the plan's test, which held only if both windows' readouts were equal;
the two-channel readout is 0.79 of the full-load one. The phase estimate
assumes the data groups scale with the reads and the clock groups with the
cycles; taking every group per cycle gives 40.30% against 40.32%.

.. list-table:: Power at the typical corner, 115 MHz, standard cells (``make LEVEL=tof_hist_1k power``)
   :header-rows: 1

   * - Figure
     - Estimate before layout
     - First layout
     - Release layout
     - 4.0
     - Limit
   * - Full load
     - 19.03 mW
     - 18.939 mW
     - 19.118 mW
     - 18.793 mW
     -
   * - Two channels
     - 7.67 mW, 40.3%
     - 7.722 mW, 40.8%
     - 7.430 mW, 38.9%
     - 7.019 mW, 37.4%
     - 40%
   * - Idle
     - 1.87 mW, 9.8%
     - 2.040 mW, 10.8%
     - 2.130 mW, 11.1%
     - 1.873 mW, 10.0%
     - 15%
   * - Flops behind gates
     -
     - 99.3% (7,509 of 7,563)
     - 99.3% (7,519 of 7,573)
     - 99.3%
     - 90%

The first layout missed the two-channel ratio by 0.8 points. By group, full
load / two channels / idle, mW: clock tree 4.800 / 2.735 / 1.422, clock gates
0.397 / 0.166 / 0.064, register clock pins 4.840 / 2.126 / 0.195, register
data 3.351 / 0.905 / 0.005, front ends 1.591 / 0.408 / 0.001, bin update 0.675
/ 0.266 / 0.000, divider 0.279 / 0.073 / 0.001, event ports 2.514 / 0.671 /
0.046, hold buffers at the banks 0.032 / 0.009 / 0.000, spares 0.311 / 0.307 /
0.304. Against 4.0 the two-channel window gained 0.24 mW of clock tree and
0.28 mW of clock pins from the longer readout, and 0.16 mW of spares.

Two more measures were chosen from this breakdown, one after the other.

* The spares' share was twice 4.0's, 0.235 mW in the buffers that clock spare
  gates alone, in every window; without it the ratio would have been about
  40.0%. The trial held the spare gates from the tree builder and joined each
  to the nearest leaf of the built tree with room for a load. It failed at the
  tree: the ungated leaves lie by the functional gates, up to 1.4 mm from the
  clusters, so those buffers carry the clock to the clusters rather than
  waste it, and the taps' estimate put the spare flops 1.2 ns early to 0.7 ns
  late. It was dropped before routing.
* ``make LEVEL=tof_hist_1k power-phases`` on the first layout split the
  two-channel window by frame phase: acquisition 6.54 mW, readout 16.58 mW
  over 8,225 of the 74,391 cycles, 8.43 mW of the readout in flop clock pins.
  The divider's 821 flops took 3.69 mW of those, the peak search's 2.06 mW
  and the filter's 1.26 mW, all clocked on every read, although six of the
  eight channels read only empty bins. The divider now clocks each stage's
  data registers only for a bin whose count is not 0, whose quotient is 0
  whatever its divisor, and a flag per stage takes the 0 to the output
  (specification, Power of the 1,024-bin build). The 512-bin divider is
  unchanged, and its netlist equals 4.0's byte for byte.

On the release layout two channels take 38.9% of full load. By group, full
load / two channels / idle, mW: clock tree 4.983 / 2.783 / 1.604, clock gates
0.405 / 0.169 / 0.064, register clock pins 4.845 / 1.886 / 0.195, register
data 3.303 / 0.905 / 0.005, front ends 1.539 / 0.379 / 0.001, bin update 0.708
/ 0.266 / 0.000, divider 0.311 / 0.082 / 0.001, event ports 2.565 / 0.674 /
0.046, hold buffers at the banks 0.065 / 0.012 / 0.000, spares 0.217 / 0.213
/ 0.212. The two-channel window's clock pins fell by 0.24 mW. By frame phase
(``make LEVEL=tof_hist_1k power-phases``) the two-channel readout now takes
13.82 mW, 6.36 mW of it in flop clock pins, against 16.58 and 8.43 mW on the
first layout; the full-load readout stays at 20.98 mW. The new tree
took 0.18 mW more than the first in idle and gave the spares 51 buffers of
their own (0.143 mW) in place of 68 (0.235 mW); these moves follow the tree
builder's result on a changed netlist, not a setting.

Against 4.0 at 115 MHz
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (512 bins)
     - 5.0 ``tof_hist_1k``, release layout
     - 5.0, first layout
   * - Die
     - 2069.76 x 1304.10 um, 2.699 mm2
     - 2462.40 x 1549.80 um, 3.816 mm2
     - the same
   * - Logic cells (sign-off)
     - 32,487
     - 32,326
     - 32,379
   * - Standard-cell area without the banks (sign-off)
     - 828,441 um2
     - 824,692 um2
     - 827,724 um2
   * - Utilization at the start of placement
     - 54.42%
     - 52.79%
     - 52.76%
   * - Setup, slow, 8.70 ns
     - +1.702 ns
     - +0.655 ns
     - +0.620 ns
   * - Hold, fast, func / shift
     - +0.125 / +0.111 ns
     - +0.079 / +0.078 ns
     - +0.068 / +0.052 ns
   * - Insertion delay, slow / typical / fast
     - 2.257 / 1.395 / 0.912 ns
     - 2.039 / 1.249 / 0.812 ns
     - 2.139 / 1.301 / 0.830 ns
   * - Wire length
     - 2,538,114 um
     - 2,610,757 um
     - 2,582,241 um
   * - Sign-off power (its workload run)
     - 44.95 mW
     - 48.59 mW
     - 48.42 mW
   * - Sign-off split: clock, sequential, combinational, macro
     - 4.897, 9.620, 3.090, 27.345 mW
     - 5.038, 9.315, 2.792, 31.443 mW
     - 4.944, 9.332, 2.705, 31.443 mW
   * - Static IR drop
     - 0.656 mV
     - 0.802 mV (0.07%)
     - 0.561 mV (0.05%)
   * - Scan chains, clk / reg_clk
     - 1,061 and 1,062 / 70
     - 1,071 and 1,072 / 70
     - 1,070 and 1,071 / 70

Sign-off
--------

One ``make signoff`` on a clean clone of ``14a1859`` with ``build/`` empty
rebuilt both DEFs byte for byte (``f0398abc``, the DEF of release 4.0, and the
derivative's ``39822321``) and ran the three configurations under the release
bars::

   SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  drc          3 of 3 items passed, 832 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tof_hist_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same ``make signoff`` (96 minutes, exit 0, ``PASS make signoff``) ran
every own check of both builds, with their cases. The 512-bin build's passed
as in run 20. The derivative's insertion delay (every spare flop inside its
window), scan shift (1,071 and 1,072 flops, 70 on ``reg_clk``), reset check on
the RTL and the routed netlist, power (two channels 38.9%, idle 11.1%, 99.3%
of flops behind gates), drop estimate (at most 6.15 mV, 0.51%, with only the
north edge fed), floorplan rules on the placed and routed designs, view check,
worst paths and bank pins passed.

The derivative's mutants leave the six survivors of the first layout: the
filter's product gate enable stuck at 1, ``product_valid``, ``refined_valid``
and ``seed_valid`` without reset, as in 4.0, and two that change power alone:
a constant bit of the delay line's group enable, and the capture gate of
channel 2 open whenever reset is released. No port can show them, so no test
was added. No draw mutated the divider's zero flags.

The derivative's figures in ``runs/signoff.csv`` come from ``signoff run
signoff/tof_hist_1k.toml --record`` on the release layout in the working
tree (``SIGNOFF PASS tof_hist_1k: 29 passed``).

The kit's extra DRC rules (``signoff run signoff/tof_hist_1k.toml --only drc
-D decks=full``) passed on the release layout (DEF ``39822321``): 862 rules,
no marker, 7,637 s, the banks read as the kit's black boxes and density not
checked. ``.ci/run`` on a clean clone of ``0d368cb`` with an empty HOME: 17
passed, 0 failed, 6.2 minutes.

On the first layout, one ``make signoff`` on a clean clone of ``30bab98``
rebuilt ``f0398abc`` and ``5ce9697f`` and passed the three configurations
under the release bars once the open rows of ``signoff/pending`` were keyed
``own-checks:`` (``e0175fa``); its own checks failed on the derivative's
spare arrival and two-channel ratio. The extra DRC rules passed on that
layout too (862 rules, no marker, 7,865 s).

What failed or went unchecked
-----------------------------

* The spare taps' rule is that of the first layout, which left three gates by
  the clock hub late; the release layout's tree gave them leaves in reach.
* The channel clusters leave channel cells up to 253 um from a cluster, within
  the check's 300 um but over the 200 um of the bands.
* The divider's zero skip rests on the bench; an equivalence run against the
  512-bin divider gave no verdict (verification, The divider's zero skip).
* The sign-off's mutant check reads a macro model without the design's
  defines. ``tb/bank_model_1k.sv`` names the 1024x16 there as the 512x16 model
  with ten address bits.
* The 1,024-bin bench's runs take 36.4 s together when run one after another on
  a quiet machine. The clean-clone sign-off found them within its 40 s; the
  record run, beside other runs, measured 54 s.
* The glitch share, the masked channel's gate and the views against an earlier
  release were not run on the derivative; density rules were not run.
