Run 18: release 3.0, a new layout of the 2.1 function with spare cells
======================================================================

Release 3.0 is laid out from synthesis on the 2.1 outline, pins, bands, bank
placement and grid, with the bank access rule of 2.1 in the main sources and
spare cells for metal-only changes. Both grades are signed off on the one
layout. Figures are from ``make signoff`` on the layout whose DEF begins
``95c176ce``, which two builds from the same inputs gave byte for byte, unless
a line says otherwise.

One ``make signoff`` on a clean clone of ``a26fac2`` with ``build/`` empty (38
minutes, exit 0) rebuilt this DEF and ended in ``SIGNOFF PASS tof_hist_140: 30
passed`` and ``SIGNOFF PASS tof_hist: 30 passed``, both under the release
bars, with every own check passing. Later commits change documents, the mask
fit's readers and the layout's rebuild rule; the layout rebuilt after them is
the same DEF.

From that run::

   PASS  slack        39 of 39 items passed, 144 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 107 s
   SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN SHIFT PASS
   POWER PASS
   floorplan check passed
   PASS views
   3 of 3 mutants killed
   MASK FIT PASS

After that run the mask fit came to read cell places through the floorplan
check's readers. Its assignment then chose other spares, and the
specification's fit table comes from the newer ``make mask-fit`` on the same
layout (147 connections, 15,976 um, longest 551 um; 15,960 um before).

Spare cells
-----------

The plan asked for about 25 clusters, every cell within about 200 um of one,
each front end with one, and the register file's region with enough for one
16-bit register, about 350 cells and 7,000 um2. ``flow/spares.tcl`` makes
them before the chains are stitched (DR-25):

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Placed
   * - Clusters
     - about 25
     - 25: eight at the front ends' event pins and one at each end of the
       south band, nine in the central band, six in the north band
   * - Register block
     - one 16-bit register with write enable and read-back
     - 16 flops, 16 mux2, 8 a21oi, 8 inv, 4 nand2, 4 nor2, 14 tie cells
   * - Cells, area
     - about 350, about 7,000 um2
     - 445, 6,345 um2 (0.24 points of the core)
   * - Farthest cell from a cluster
     - about 200 um
     - 197.1 um in the bands, 293.1 um in the channels, 289.5 um beside the
       outer bank columns (routed design)
   * - Spare flops in the chains
     - all
     - 40 on ``clk``, one on ``reg_clk``

The first layout had 23 clusters, and the floorplan check found cells in the
south band's east corner 219 um from the nearest one and cells beside bank 0
317 um away. A cluster at each end of the south band closed both. No spare is
in a halo or a channel between bank columns, every gate input is tied low,
every gate output is open, and every spare flop is clocked from an ungated
leaf and stitched (``make check-floorplan``, and its cases with a spare
missing and a spare flop unstitched). ``doc/spares.csv`` lists them.

Stitching and the scan enable tree must join a held flop, which the database
refuses, so they free each held spare flop for its connections and hold it
again. The flops are freed for the tree builder and held again after it.

In idle the spares take 0.514 mW at 140 MHz, 18.1% of the idle figure, of
which 0.268 mW is in the 36 buffers that serve them alone (clock leaves,
reset fan-out and hold buffers on their scan inputs). The spare flops sit on
the ungated clock, and the tree gives most of them a leaf of their own.

Area
----

With the spares counted, the first placed 3.0 design started at 54.79%,
over the rule of 53% within 1.5 points. Three changes took out area that the
function does not need, each measured on its own layout through global route
(spares counted at the 415 cells of that time):

.. list-table::
   :header-rows: 1

   * - Change
     - Synthesized area (um2), cells, flops
     - Start, placed
     - Setup / hold at global route (ns)
   * - None (2.1 function merged)
     - 1,337,172, 33,981, 7,616
     - 54.79%
     - +0.070 / +0.044
   * - Divider carries h, not P, through its middle stages, and keeps the
       quotient below bit 19 as one sticky bit (81 flops)
     - 1,333,262, 33,910, 7,535
     - 54.61%
     - +0.101 / -0.011
   * - The bank access compare is registered as the forward select's older
       match, in place of a second bin register and compare (8 flops a bank)
     - 1,328,040, 33,663, 7,471
     - 54.39%
     - +0.184 / +0.004
   * - One first-stage register for settings and counts in the register read
       select, and an 18-bit read data register (30 flops)
     - 1,327,269, 33,726, 7,441
     - 54.33%
     - +0.176 / +0.036

Every change passed the bench, the model's checks, the equivalence proof of
the placed netlist and the mutant and coverage checks with the four known
survivors. Cells that synthesis sized above drive 1 were looked at too: the
layout brings 165 of 189 back, and the 24 that stay cost about 55 um2, so no
change was made there. With 25 clusters the release layout starts at 54.34%
placed and 54.30% routed, inside the rule, and ``tb/pending`` lists nothing.

For reference, the 140 MHz stages of 2.0 cost 36,761 um2 over 1.1 (1.40
points, 547 flops), 29,935 um2 after these changes, the bank access rule
1,626 um2 and the spares 6,345 um2.

The placed design's recovery slack on the core reset, a chain of buffers that
placement builds, moved between +0.15 and +1.14 ns across these layouts with
no reset logic changed, and one trial order of the changes stopped at the
placed check with -0.664 ns.

The divider's placement
-----------------------

On the 2.0 layout 175 of the divider's 903 flops sat in the south band under
bank 0, up to 518 um from its nearest flop in the central band. The first 3.0
layouts still put the trial and seed stages there (38 flops, through the strip
beside bank 0), because the central band had reached the placement density
of 0.60. A region holding the divider's registers in the central band was
tried: the placer then moved the whole filter into the north band and left
the divider's logic far from its registers, and the placed setup slack fell to
-3.23 ns. At a density of 0.66 the divider has 785 flops in the central band,
34 in the strip beside bank 0 next to it and 3 in the channel beside that,
none in the south band, and the farthest is 250 um from its nearest flop in
the central band. Setup at global route improved from +0.055 to +0.128 ns.
The filter is in the central band. The peak search stays in the north band,
as in every release, beside the result FIFO that it feeds, in one region.

The two timers
--------------

Run 17 compares the worst result output path in the layout tool and in
OpenROAD on the 3.0 placed design. With ideal clocks every arc agrees within
0.3 ps. After the tree the layout tool counts an output delay with a
reference pin from the pin's early arrival for setup and its late one for
hold, with a credit for the shared clock path, where OpenROAD takes the late
and the early one. That reads every result output 58 to 157 ps worse at the
slow corner, and explains run 12's 0.14 ns. No setting of either tool changes
it, so the flow pads output hold more than sign-off needs. The wire estimate
differed too: the layout tool priced clock trunks by layer and led wires
round the banks. The flow now gives it OpenROAD's estimate in every stage,
and both read the same Liberty (the platform's cell revision and the kit's
bank views), the same 5% derates and the same estimate.

Before and after
----------------

Release 2.1 figures are from run 16. Timing is the sign-off's, per mode and
corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Setup, ``func``, 7.14 ns, slow / typical / fast (ns)
     - +0.162 / +1.283 / +1.745
     - +0.170 / +1.217 / +1.703
   * - Setup, ``func``, 8.70 ns, slow / typical / fast (ns)
     - +1.722 / not recorded / not recorded
     - +1.730 / +2.777 / +3.263
   * - Hold, ``func``, slow / typical / fast (ns), both grades
     - +0.345 / +0.186 / +0.074
     - +0.286 / +0.169 / +0.084
   * - Setup, ``shift``, slow / typical / fast (ns)
     - +19.932 / +20.659 / +21.060
     - +19.608 / +20.495 / +20.993
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.301 / +0.176 / +0.074
     - +0.238 / +0.127 / +0.054
   * - Cells, synthesized / placed
     - 33,973 / 42,648
     - 33,718 / 43,247
   * - Starting utilization, placed / routed
     - 54.53% (2.0 placed) / 54.47%
     - 54.34% / 54.30%, spares counted
   * - Insertion delay, slow / typical / fast (ns)
     - 1.850 / 1.149 / 0.758
     - 1.888 / 1.178 / 0.778
   * - Bank clock ahead of its read registers, slow (ns)
     - 0.42 to 0.61
     - 0.45 to 0.79, against 0.26 to 0.30 needed
   * - Port B setup slack per bank, slow (ns, views' parasitics)
     - 1.273 to 1.996
     - 0.945 to 2.351
   * - Power at 140 MHz, full load / two channels / idle
     - 26.059 mW / 34.3% / 7.8%
     - 26.077 mW / 36.7% / 10.9%
   * - Power at 115 MHz, full load / two channels / idle
     - 21.396 mW / 34.4% / 7.8%
     - 21.414 mW / 36.7% / 10.9%
   * - Spares in idle, 140 / 115 MHz
     - none
     - 0.514 mW / 0.423 mW (18.1% of idle)
   * - Power, sign-off, 140 / 115 MHz
     - 57.42 mW / 47.47 mW
     - 57.46 mW / 47.50 mW
   * - IR drop, sign-off, 140 / 115 MHz
     - 0.686 mV / 0.565 mV
     - 0.941 mV / 0.773 mV
   * - Scan chains on ``clk`` / ``reg_clk`` (flops)
     - 1,078 (six), 1,079 / 69
     - 1,058, 1,059 (six) / 70

The port B slack of bank 1 is the lowest, 0.945 ns at ``B_ADDR[0]``, because
``B_CLK`` now takes the bank's advance, as planned. Idle power rose by
0.80 mW, 0.51 mW of it in the spares and their clock leaves. The per-bank
figures are from ``make insertion-delay`` and ``make bank-pins``, the power
figures from ``make power`` and ``make power-115``.

Views
-----

``make views`` wrote the 3.0 views. Against the 2.1 LEF the outline, pin
names, directions, layers, shapes and order are the same, and only the pins'
antenna figures differ. The Liberty files of both corners have the same pins,
arcs and timing types as 2.1's. The view check first failed on 630 warnings a
session from the spare gates' open outputs, whose missing nets its search for
unannotated drivers looked up; the search now skips them, and the check
passes with port groups within 8 ps of flat timing.

The kit's extra DRC rules
-------------------------

``signoff run signoff/tof_hist_140.toml --only drc -D decks=full`` on a copy of
the release layout (the same DEF, and a GDS that differs only in its time
stamps) ran the kit's 862 rules, the extra ones included, in 4,717 s and
passed with no marker. The banks are black boxes, and the density rules were
not run, since the layout has no fill.
