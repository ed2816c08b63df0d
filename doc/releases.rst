Releases
========

Each release of ``tof_hist`` is one commit. Its layouts are rebuilt by
``make signoff`` on a clean clone of the commit given with it, with
``build/`` empty, and judged by the sign-off command under the release bars.
A release built as a change on an earlier layout is rebuilt together with
that layout, from the later release's commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Rebuilt with
     - Run record
   * - 1.0
     - ``29ebd3b``
     - ``git checkout 0a72d02 && make signoff``
     - Run 11: release 1.0
   * - 1.1
     - ``0a72d02``
     - ``git checkout 0a72d02 && make signoff``
     - Run 13: release 1.1, the saturation flag as a change on the 1.0 layout
   * - 2.0
     - ``744aad2``
     - ``git checkout 56d3b29 && make signoff``
     - Run 15: release 2.0, the 140 MHz grade
   * - 2.1
     - ``56d3b29``
     - ``git checkout 56d3b29 && make signoff``
     - Run 16: release 2.1, the bank access rule as a change on the 2.0 layout
   * - 3.0
     - the current sources
     - ``make signoff``
     -

An older release is judged with the bench of its own time. The sign-off's
lock check compares the bench of the commit with the bench now locked, which
is the 2.1 bench. At ``56d3b29`` the main bench is still that of 2.0, so the
lock check fails there, and that commit's sign-offs pass only with the bench
that was locked when it was made.

Release 1.0
-----------

Release 1.0 is the first layout, built from synthesis for 115 MHz (8.70 ns).
Its outline, frozen at the RTL freeze at 53.0% starting utilization, is the
one that every later release keeps. On a clean clone of ``29ebd3b``, ``make
signoff`` rebuilt the layout with the DEF that run 10 signed off, byte for
byte, and ended in ``SIGNOFF PASS tof_hist: 30 passed`` with every own check
passing, in 24 minutes. A ``--release`` run on the same layout gave the same
verdict.

Release 1.1
-----------

Release 1.1 adds the ``saturated`` flag in bit 57 of the peak words. It was
brought into the routed 1.0 database as a change, not laid out anew, so its
LEF is byte for byte that of 1.0. Its RTL change was a patch, which is now
part of the main sources. Its make rules and configuration stay in the
release commit.

On a clean clone of ``0a72d02``, ``make signoff`` rebuilt the 1.0 layout byte
for byte and the 1.1 change on it, and ended in ``SIGNOFF PASS tof_hist: 30
passed`` and ``SIGNOFF PASS tof_hist_1_1: 31 passed`` with the own checks
passing on both layouts, in 35 minutes.

Release 2.0
-----------

Release 2.0 lays the 1.1 function out anew from synthesis at 7.14 ns, on the
1.0 outline and pins, and one layout is signed off in two grades, 140 MHz
and 115 MHz. Run 14 (the release 1.1 design at 7.14 ns, before any change)
gave the paths that the shorter period breaks. The changes are:

* The register read select has a register stage, so ``reg_ack`` follows one
  ``clk`` edge later, still within 12 ``reg_clk`` cycles.
* The divider's Newton refinement, the filter's products and the peak
  search's prefix compare are cut into shorter stages. ``readout_cycles`` is
  4,129 (4,125 before, limit 4,160).
* ``res_ready`` and the event inputs reach their first registers or gates
  through a few cells.
* Each bank's ``A_CLK`` is on a buffer higher up the clock tree than its read
  registers, by an advance derived per bank and checked at every corner.
  ``B_CLK`` stays on its leaf.
* The flow repairs on the platform's cell Liberty, the revision that the
  sign-off reads. The scan chains are 1,078 and 1,079 flip-flops long on
  ``clk`` and 69 on ``reg_clk``.

The LEF has the outline, pin names, directions, layers, shapes and order of
the 1.0 LEF, and only the pins' antenna figures differ.

The design and flow inputs of ``744aad2`` are those of ``042d6bc``. The
commits between them change documents, the open item in ``tb/pending`` and
the floorplan check's reading of it, a tool note and comments in two flow
scripts, and the layout rebuilt with the same DEF. On a clean clone of
``042d6bc``, ``make signoff`` rebuilt the layout byte for byte and ended in
``SIGNOFF PASS tof_hist_140: 30 passed`` and ``SIGNOFF PASS tof_hist: 30
passed`` with every own check passing, in 44 minutes. With the sources of
``82253d2`` on that layout, both ``--release`` runs gave the same verdicts,
and the floorplan check reported the starting utilization as open on the
placed design and passed on the routed one.

Release 2.1
-----------

Release 2.1 adds the bank access rule (the specification, Update unit): port
A of a bank is not read on an edge on which port B writes the same word, and
both clock pins of a bank are on one net. It was built as a change on the
routed 2.0 database. Its RTL, model, bench, cases and bank model are now part
of the main sources, and its patch, make rules and configurations stay in the
release commit. The LEF is byte for byte that of 2.0.

The enable cone kept +1.27 ns of setup at the slow corner, so no register
stage was added and the chains keep their 2.0 lengths. The plan had estimated
about 4 ns, but the arrival register's bins lie up to 1,000 um from the
banks. The goal on removed cells, set to 8 from the synthesized difference,
was raised to 19 after the first complete layout, when the eleven clock
buffers that the moved ``B_CLK`` pins left without a load were removed.

The design and flow inputs of ``56d3b29`` are those of ``37634f1``. On a
clean clone of ``37634f1``, ``make signoff`` ran for 70 minutes and exited 0.
It rebuilt the 2.0 layout with the release DEF (``0229faaf...``) byte for
byte, built the 2.1 change on it (DEF ``a2dd8b56...``), and ended in
``SIGNOFF PASS tof_hist_140: 30 passed``, ``SIGNOFF PASS tof_hist: 30
passed``, ``SIGNOFF PASS tof_hist_2_1: 31 passed`` and ``SIGNOFF PASS
tof_hist_2_1_115: 31 passed``, each under the release bars, with every own
check passing on both layouts and the three mutants of the change killed. The
kit's extra DRC rules, run outside ``make signoff``, passed with no marker on
the 2.0 and 2.1 layouts in 4,000 s and 4,803 s.

Release 3.0
-----------

Release 3.0 lays the block out anew from the main sources, which now hold the
2.1 function with its bank access rule, and adds spare cells for metal-only
changes after tape-out. It keeps the function, ports, pin positions, outline
and abstract of 2.1, so the chip places it in the 2.1 site, and one layout
serves both grades, 7.14 ns and 8.70 ns. Against 2.1:

* 445 spare cells, in 25 clusters across the three bands and a register block
  beside the register file, take 6,345 um2 (the specification, Spare
  cells). They are made after the floorplan and before the chains are
  stitched.
* The spare flops join the scan chains, 40 on ``clk`` and one on ``reg_clk``.
  The lengths are in the chain table of the specification (section Scan).
* Both clock pins of each bank are put on one net by the clock script as the
  tree is built, where 2.1 moved ``B_CLK`` on the routed database. Nothing
  moves them afterwards.

* Three changes take out area that the function does not need: the divider
  carries the pileup count instead of its product through its middle stages,
  the bank access compare serves as the forward select's older match, and the
  register read select holds settings and counts in one register. They remove
  175 flops, and the placed design starts at 54.34%, inside the floorplan
  rule, with the spares counted.
* A placement density of 0.66 keeps the divider out of the south band.
* The layout tool gets OpenROAD's wire estimate in every stage (run 17).

``make signoff`` on the current sources builds the 3.0 layout from
synthesis, signs it off at both grades and runs the own checks on it. Run 18
gives the spares against their plan, the area changes, the divider's
placement, the timer comparison and the figures against 2.1.

One ``make signoff`` on a clean clone of ``a26fac2`` with ``build/`` empty (38
minutes, exit 0) rebuilt the 3.0 layout (DEF ``95c176ce...``) and ended in
``SIGNOFF PASS tof_hist_140: 30 passed`` and ``SIGNOFF PASS tof_hist: 30
passed``, both under the release bars, with every own check passing. Later
commits change documents, the mask fit's readers and the layout's rebuild
rule; the layout rebuilt after them is the same DEF. The kit's extra DRC rules
passed on the same layout with no marker in 4,717 s.

Release 3.1
-----------

Release 3.1 adds the channel mask in ``CTRL`` bits 15:8 (the specification,
Channel mask) to the routed 3.0 layout with metal and via changes alone, so
that the chip team can take it on metal masks. Function, bench and cases are
the patch ``eco/channel_mask.patch``, which make applies to a copy of the
sources, and the main sources stay those of 3.0, so that ``make`` still
rebuilds the 3.0 layout byte for byte.

* The change takes 67 spare cells: the 66 of the specification's fit, in the
  register block and clusters 12 to 14, and ``spare_12_buf4_0``, which drives
  channel 0's masked accept window. Without it the channel's clock gate
  enable missed setup by 0.265 ns at 7.14 ns on the first layout.
* ``flow/mask_change.tcl`` moves the 203 pins of the fit, saves the netlist
  database, proves its netlist equal to the 3.1 RTL, holds every other net
  and routes the 116 changed nets on Metal3 to Metal5 with no repair.
* No cell is added, removed, resized or moved, and 133 nets are rerouted (17
  of them neighbours that the router moved). Only the masks of Metal1 to
  Metal5 and Via1 to Via4 change.
* Setup at 7.14 ns falls from +0.170 to +0.127 ns, on the read-back of mask
  bit 15. The views equal those of 3.0 in abstract, pins and arcs.

At ``0c8a32f``, ``make signoff`` builds 3.0, then 3.1 on it, and signs off both at both
grades (``signoff/tof_hist_3_1.toml``, ``signoff/tof_hist_3_1_115.toml``) with
the own checks of each. Run 19 gives the change, the frozen figures, the
changed paths and wires, and the figures against 3.0. The kit's extra DRC
rules passed on the 3.1 layout in 4,670 s.

One ``make signoff`` on a clean clone of ``d22a083`` with ``build/`` empty (80
minutes, exit 0) rebuilt both layouts (DEFs ``95c176ce...`` and
``762be273...``) and ended in ``SIGNOFF PASS`` for ``tof_hist_140``,
``tof_hist``, ``tof_hist_3_1`` and ``tof_hist_3_1_115``, all under the release
bars, with every own check passing. Later commits move the router's own steps
into the tools folder (the same DEF rebuilt after it), share a timing proc,
take the fit's connection lengths from its JSON and change documents.

Release 4.0
-----------

Release 4.0 lays the 3.1 function out anew for power, in the site of 3.1. The
3.1 patch became part of the main RTL, model, bench and cases, and the
locked bench is the 3.1 bench. No RTL changed after that, so every result
at the ports is that of 3.1 cycle for cycle. The measures were chosen from a
breakdown of the 3.1 layout's power by group (run 20):

* The clock tree's leaves are ``buf_2`` cells and the tree may size down to
  ``buf_2``, where it held ``buf_8`` and stronger cells alone. The tree's
  group fell from 8.41 to 5.76 mW at full load and 140 MHz.
* The spare flops stand behind clock gates, one in each cluster and in the
  register block, tied low with a free tie-high beside each. The spares'
  share of idle fell from 0.514 to 0.173 mW. Each spare flop's clock is held
  within 100 ps of its region's flops at every corner.
* The floorplan's setup repair on wire load models gave way to the flow's
  buffer removal, which took 967 buffers off the reset and logic paths.
* Power recovery by sizing after routing saved 0.047 mW, and is not in the
  flow, because it could not hold every path's room for metal-only changes.
  Data gating and fewer hold buffers at the banks were not made, since the
  breakdown showed under 0.2 mW in the logic and buffers they act on.

Full load is 22.889 mW at 140 MHz and 18.793 mW at 115 MHz, 12% below 3.1,
and idle 2.273 and 1.873 mW, 20% below, with two channels at 37.3% and 37.4%
of full load. One ``make signoff`` on a clean clone with ``build/`` empty (66 minutes, exit 0)
passed both grades under the release bars with every own check, and the
kit's extra DRC rules passed on the same layout in 4,737 s (run 20).

Release 5.0
-----------

Release 5.0 adds a derivative, ``tof_hist_1k``, with 1,024 bins per channel in
1024x16 banks, for long-range modules that need twice the bins at the same bin
width. Both builds come from one RTL, model, bench and flow: the parameter
``BIN_BITS`` gives the bin width, and the define ``TOF_HIST_1K`` in the
derivative's design description sets it to 10. The 512-bin build stays release
4.0's design. Its netlist equals 4.0's byte for byte, ``make equiv-4-0`` proves
it equal to the RTL of ``4340dd1``, and its layout rebuilds to 4.0's DEF.

The derivative runs at 115 MHz only, because the 1024x16's read at the slow
corner is longer than 7.14 ns. Its outline follows from its own netlist by
main's rule, 2462.40 by 1549.80 um at 52.79% utilization at the start of
placement. The channels between bank columns are nearly twice as wide, and
the spare clusters grow to 39 with some beside the tall bank rows. The clock
trunk, planned before the first tree, reached 2.039 ns at the slow corner,
under 4.0's 2.257 ns and the plan's 2.45 to 2.6 ns.

The readout of 8,192 reads weighs twice as much in the power window, since
``SHOTS`` stops at 65,535. Measured by frame phase on 4.0, this put two
channels at an estimated 40.3% of full load, so the peak search's delay line
is clocked in groups by ``SEPARATION`` in the derivative. On the first layout
two channels still took 40.8% of full load, and three spare flops by the
clock hub arrived up to 66 ps past their 100 ps window at the slow corner.
The readout's power by frame phase lay mostly in the engine's clock pins, so
the derivative's divider now clocks its stages' data only for bins with a
count; on the release layout two channels take 38.9% and every spare flop
arrives inside its window (run 21).

Release 6.0
-----------

Release 6.0 gives the 1,024-bin derivative a 125 MHz grade, so that long-range
modules win back part of the frame rate that its readout of 8,225 cycles
takes. The derivative is laid out anew from release 5.0's RTL, outline, pins
and banks for ``clk`` at 8.00 ns, and the same layout is signed off at
8.70 ns as well, in 5.0's site with the same firmware. The 512-bin build stays
release 4.0's design: every new flow step is a setting that its level leaves
empty, and ``make signoff`` fails unless its rebuilt DEF is 4.0's.

At 8.00 ns only the bank reads lacked slack on 5.0's layout, so no RTL
changed. The banks' clocks run 0.69 to 0.92 ns ahead of their read registers at
the slow corner against needs of 0.33 to 0.37 ns, and the worst setup slack is
+0.345 ns at 8.00 ns and +1.045 ns at 8.70 ns. Before the tree the constraints
give the banks that advance, which took placement from -1.54 ns to +0.32 ns.
The engine stays where the placer puts it; holding its stages or the front
ends in data-flow order cost timing or routing (run 22).

The channel spare clusters moved to the middle of their bank rows, so every
channel cell lies within 200 um of a cluster, and each spare gate keeps a leaf
of its own from the tree. Power at 125 MHz is 21.127 mW at full load, with
two channels at 39.4% and idle at 12.1% of it (run 22).

Release 6.1
-----------

Release 6.1 changes no layout. The 512-bin build keeps release 4.0's DEF and
the derivative release 6.0's, both rebuilt byte for byte, and every hand-off
view but the GDS is 6.0's. ``make signoff`` now holds both DEFs to their
releases and runs every own check that reads the clock period at each grade
of each build, with its cases, so the bank advance, port B setup, the view
check, power, drop, worst paths, bank pins, the masked channel's gate and
the glitch share have figures at 115 MHz for both builds. At 8.70 ns the
banks' needs fall to -1.31 to -1.26 ns on the 512-bin build and -0.37 to
-0.33 ns on the derivative, against the same advance as at the first grade
(run 23). Beyond the first grade the views carry the functional constraints
at that grade's period (``NAME_func_115.sdc``).

The region step that neither build used left the flow, and the spare steps
share their procedures in one file. No RTL, bench, constraint or sign-off
limit changed.

