Run 21: release 5.0, the 1,024-bin derivative beside main's 512-bin build
=========================================================================

Release 5.0 builds ``tof_hist_1k``, 1,024 bins per channel in 1024x16 banks,
from the RTL, model, bench and flow of main, and keeps the 512-bin build at
release 4.0. The derivative is judged at 115 MHz only. Figures of the
derivative are from the layout whose DEF begins ``5ce9697f``, those of the
512-bin build from ``f0398abc``, unless a line says otherwise.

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

Synthesis at 8.70 ns gives 33,886 cells, 32,379 logic cells by the
sign-off's count (4.0: 33,796 and 32,487 at 7.14 ns). The floorplan check
measured 727,100 um2 of standard cells with scan flops and spares at the start
of placement, so 1,241,231 um2 of banks and the 53% rule give
3,713,800 um2 of core, 2,437.6 by 1,523.5 um at 1.6:1, rounded up to 5,090
sites by 404 rows: a core of 2443.20 x 1527.12 um and a die of 2462.40 x
1549.80 um (3,816,228 um2, within the limits' 3.68 to 3.98 mm2). Utilization
at the start of placement is 52.76%. The outline was derived on the RTL of
``834b4fc``. The delay line gating below came later and added 190 logic cells
by the flow's count; the release layout starts at 52.76% as well, inside the
rule, so the outline stands, and the RTL is frozen at ``7f9d6a2``.

Floorplan
---------

The floorplan script of main takes the bank's size from its LEF. The bands are
244.6, 289.1 and 142.7 um tall and the five channels between and beside the
bank columns 166.2 to 166.7 um wide, against 88 um in 4.0. The engine does not
fit the central band, and the placer puts the peak search in the north band
east of the middle, with the filter's outputs up the middle channel beside the
clock trunk and the search's own cells down the channel between columns 2 and
3. The picture is
``doc/layout_1k.png`` (``make LEVEL=tof_hist_1k layout-picture``).

Setup at 8.70 ns keeps +0.620 ns at the slow corner (sign-off). The worst paths
at the slow corner (``make LEVEL=tof_hist_1k worst-paths`` on the sign-off's parasitics) are the
bank reads that DR-39 foresaw: bank 1 to ``g_channel[1].u_update.rd_data[12]``
and ``rd_data[11]`` keep +0.620 ns, with 7.603 ns from ``A_CLK`` with the
derate, the read register at the data pins (no cell, no wire) and bank 1 the
least ahead of its registers (0.221 ns); ``rd_data[10]`` follows at +0.636 ns.
The register port's ``reg_wdata[16]`` holds +0.068 ns at the fast corner.

Bank timing
-----------

The 1024x16's read is 7.28 ns at the read register's load at the slow corner,
7.64 ns with the derate, so a bank needs an advance of -0.35 ns at 8.70 ns
(specification, Bank timing of the 1,024-bin build). ``make LEVEL=tof_hist_1k
insertion-delay`` derives -0.334 to -0.406 ns from each bank's worst read path
at the slow corner, and the banks run 0.221 to 0.612 ns ahead of their read
registers, with both clock pins of each bank within 1 ps. Port B setup slack
is 2.257 to 3.779 ns at the slow corner.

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
     - Measured, latest sink
     - 4.0
   * - slow
     - 2.45 to 2.6 ns
     - 2.139 ns
     - 2.257 ns
   * - typical
     - about 1.5 ns
     - 1.301 ns
     - 1.395 ns
   * - fast
     - about 1.0 ns
     - 0.830 ns
     - 0.912 ns

The scaling of DR-41 took 4.0's latest sink and added the longer path at
0.8 ps/um. The tree reached the far corners through the trunk's strong buffers
on Metal4 and Metal5, and its latest sink, 2.139 ns, lies 0.12 ns under 4.0's.

Spare cells
-----------

The 39 clusters and the register block hold 775 cells; the farthest cell lies
195.7 um from a cluster in the bands and 252.4 um in the channels, whose limit
is 300 um. The spare arrival rule failed on the first layout for seven flops,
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
   * - tenth (release)
     - the eighth's settings again, the same DEF
     - 3
     - +0.166 ns

The release layout leaves ``spare_10``, ``spare_33`` and ``spare_34`` 4, 66 and
7 ps past the window at the slow corner. At the typical and fast corners every
spare flop is inside it (+0.093 and +0.051 ns at worst). The three gates lie
by the hub at the middle of the central band, where the region's flops are
early and every leaf within reach is full.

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
     - 1,024-bin build
     - 4.0
     - Limit
   * - Full load
     - 19.03 mW
     - 18.939 mW
     - 18.793 mW
     -
   * - Two channels
     - 7.67 mW, 40.3%
     - 7.722 mW, 40.8%
     - 7.019 mW, 37.4%
     - 40%
   * - Idle
     - 1.87 mW, 9.8%
     - 2.040 mW, 10.8%
     - 1.873 mW, 10.0%
     - 15%
   * - Flops behind gates
     -
     - 99.3% (7,509 of 7,563)
     - 99.3%
     - 90%

The two-channel ratio misses by 0.8 points. By group, full load / two
channels / idle, mW: clock tree 4.800 / 2.735 / 1.422, clock gates 0.397 /
0.166 / 0.064, register clock pins 4.840 / 2.126 / 0.195, register data 3.351
/ 0.905 / 0.005, front ends 1.591 / 0.408 / 0.001, bin update 0.675 / 0.266 /
0.000, divider 0.279 / 0.073 / 0.001, event ports 2.514 / 0.671 / 0.046, hold
buffers at the banks 0.032 / 0.009 / 0.000, spares 0.311 / 0.307 / 0.304.
Against 4.0 the two-channel window gains 0.24 mW of clock tree and 0.28 mW of
clock pins from the longer readout, and 0.16 mW of spares. The spares' share
is twice 4.0's, in 68 buffers that serve spare gates alone: the tree builder
made leaves for the spare gates, which the taps then leave behind. Removing
that 0.2 mW from every window would give about 40.1%. The gating of the delay
line was the one measure made; no second or third was tried before landing, so
the ratio stands open in ``signoff/pending`` with its figure and cause.

Against 4.0 at 115 MHz
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (512 bins)
     - 5.0 ``tof_hist_1k``
   * - Die
     - 2069.76 x 1304.10 um, 2.699 mm2
     - 2462.40 x 1549.80 um, 3.816 mm2
   * - Logic cells (sign-off)
     - 32,487
     - 32,379
   * - Standard-cell area without the banks (sign-off)
     - 828,441 um2
     - 827,724 um2
   * - Utilization at the start of placement
     - 54.42%
     - 52.76%
   * - Setup, slow, 8.70 ns
     - +1.702 ns
     - +0.620 ns
   * - Hold, fast, func / shift
     - +0.125 / +0.111 ns
     - +0.068 / +0.052 ns
   * - Insertion delay, slow / typical / fast
     - 2.257 / 1.395 / 0.912 ns
     - 2.139 / 1.301 / 0.830 ns
   * - Wire length
     - 2,538,114 um
     - 2,582,241 um
   * - Sign-off power (its workload run)
     - 44.95 mW
     - 48.42 mW
   * - Sign-off split: clock, sequential, combinational, macro
     - 4.897, 9.620, 3.090, 27.345 mW
     - 4.944, 9.332, 2.705, 31.443 mW
   * - Static IR drop
     - 0.656 mV
     - 0.561 mV (0.05%)
   * - Scan chains, clk / reg_clk
     - 1,061 and 1,062 / 70
     - 1,070 and 1,071 / 70

Sign-off
--------

One ``make signoff`` on a clean clone of ``30bab98`` with ``build/`` empty
rebuilt both DEFs byte for byte (``f0398abc`` and ``5ce9697f``) and passed
the 512-bin build at both grades under the release bars. Its run of the
derivative's configuration stopped at once, because ``signoff/pending`` then
held rows keyed by the configuration's name with no check of its own. With
the rows keyed ``own-checks:`` (``e0175fa``, no other change), the
derivative's configuration was run again in the same clone, on the same
layout, under the release bars::

   SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 516 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tof_hist_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's mutants leave six survivors: the filter's product gate
enable stuck at 1, ``product_valid``, ``refined_valid`` and ``seed_valid``
without reset, as in 4.0, and two that change power alone: a constant bit of
the delay line's group enable, and the capture gate of channel 2 open
whenever reset is released. No port can show them, so no test was added.

The same ``make signoff`` (81 minutes, exit 2) ran every own check of both
builds. The 512-bin build's checks and cases all passed, as in run 20. The
derivative's scan shift (1,070 and 1,071 flops, 70 on ``reg_clk``), reset
check on the RTL and the routed netlist, floorplan rules on the placed and
routed designs, view check, worst paths, bank pins, drop estimate and the
insertion delay cases passed; its insertion delay failed at the slow corner on
the three spare flops and its power check on the two-channel ratio, the two
open targets. The drop estimate with a chip grid reads at most 6.27 mV
(0.52%) with only the north edge fed, and 0.62 mV with every strap fed.

The kit's extra DRC rules (``signoff run signoff/tof_hist_1k.toml --only drc
-D decks=full``) passed on the release layout: 862 rules, no marker, 7,865 s.
A later commit dropped the spare taps' delayed-net option, unused by both
levels; ``make final`` of both levels after it gave the same two DEFs.
``.ci/run`` on a clean clone of ``e0175fa`` with an empty HOME: 17 passed, 0
failed, 5.9 minutes.

What failed or went unchecked
-----------------------------

* The spare arrival rule misses at the slow corner for three flops (above), so
  ``make LEVEL=tof_hist_1k insertion-delay`` fails, and with it
  ``make signoff``.
* The two-channel ratio is 40.8% against 40%, after one measure; it stands
  open in ``signoff/pending``, and ``make LEVEL=tof_hist_1k power`` fails.
* The channel clusters leave channel cells up to 252 um from a cluster, within
  the check's 300 um but over the 200 um of the bands.
* The sign-off's mutant check reads a macro model without the design's
  defines. ``tb/bank_model_1k.sv`` names the 1024x16 there as the 512x16 model
  with ten address bits. The 1,024-bin mutants pass, with a new survivor, the
  delay line's group enable with one constant bit inverted, which changes
  power alone.
* The 1,024-bin bench's runs take 36.4 s together when run one after another on
  a quiet machine; the sign-off measured 46 s on a loaded one.
* The glitch share, the masked channel's gate and the views against an earlier
  release were not run on the derivative.
