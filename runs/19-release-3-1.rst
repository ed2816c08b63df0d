Run 19: release 3.1, the channel mask as a metal-only change on 3.0
===================================================================

Release 3.1 adds the channel mask in ``CTRL`` bits 15:8 to the routed 3.0
layout with metal and via changes alone. The RTL, model, bench and cases are
the patch ``eco/channel_mask.patch``, which make applies to a copy of the
sources under ``build/tof_hist_3_1``. The layout takes the spare cells of the
specification's fit, read from ``make mask-fit``, and routes only its own
nets. Figures are from the layout whose DEF begins ``762be273``, which every
build of the change gave byte for byte, unless a line says otherwise.

One ``make signoff`` on a clean clone of ``d22a083`` with ``build/`` empty (80
minutes, exit 0) rebuilt the 3.0 layout (DEF ``95c176ce``) and this one, and
ended in four passes under the release bars, with every own check of both
layouts passing. Later commits move the router's own steps of the change into
the tools folder, after which ``make rel-final`` gave the same DEF, share a
timing proc between two scripts, have the changed-net check read the fit's
lengths from its JSON (same report), and change documents.

From that run::

   SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 230 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tof_hist_3_1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tof_hist_3_1_115: 31 passed; not applicable: rebuilt, levels, faults
   PASS views 3.1: the abstract, and the models' pins and arcs, are those of 3.0
   13 of 13 mutants killed
   GDS LAYERS PASS

The change
----------

``flow/mask_change.tcl`` reads the routed 3.0 database, moves the 203 pins of
the fit (spare inputs off their tie cells, the front ends' window pins and the
read select's data inputs onto the new nets), saves the netlist database and
writes its netlist, which is proved equal to the resynthesized 3.1 RTL before
the layout is finished. It then holds every other net, removes the wires of
the changed ones and routes them on Metal3 to Metal5, with antennas cured by
metal bridges and no repair. A check in the script stops it if any cell's
master, place or orientation differs.

::

   [INFO FLW-0983] 203 pins moved, 51 nets made, 67 held spares taken
   [INFO FLW-0985] 116 nets with other pins
   [INFO FLW-0987] antenna violations 0, wiring faults 0

The 116 nets are the 51 that the change makes, 13 existing nets that gain
loads (write, address ``CTRL``, three opening nets, eight write data bits),
the eight read select inputs and two window nets that gain loads and lose
one, three window nets that only lose theirs, the scan outputs of the 16
flops taken and 23 tie nets whose loads leave. ``net4004`` and ``net4006``
keep their drivers (``rebuffer4012``, ``rebuffer4014``) with no load, since
no cell may be removed.

The spares taken are the 66 of the fit and ``spare_12_buf4_0`` (below): 16
flops, 16 mux2, 4 nand2, 9 nor2, 12 inverters, 8 a21oi and 2 buf_4, all in
the register block and clusters 12 to 14 (``doc/spares_3_1.csv``, ``make
spare-table-3-1``), and ``doc/layout_3_1.png`` (``make rel-picture``) marks
them on the floorplan. No spare was needed for hold, slew or antennas.

The first layout
----------------

On the first layout one endpoint missed setup at 7.14 ns::

   fail setup/func/slow_1p08V_125C: -0.26475 ns (at least 0), u_frame.state[1]$_DFF_PP0_/Q
   to g_channel[0].u_frontend.u_channel_gate.u_cell/GATE

Channel 0's accept gate (``spare_12_nor2_0``, a ``nor2_1`` in the central
band) drove 430 um to the accept nand beside the window nets, and the clock
gate's enable came back 450 um from there. The nor2 rose in 1.07 ns with a
1.33 ns slew, and the gate's setup fell from +1.673 ns on 3.0 to -0.265 ns.
Channels 1, 4 and 6 kept +0.445 to +0.633 ns (3.0: +0.664 to +0.818). The
fit now drives channel 0's accept gate through the nearest free spare buffer
(``--drive``), and the buffer carries the masked window to the accept nand
and the drop inverter. The next layout met setup at every corner, and the
change of spares is in the specification's fit table.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - 3.1, both grades
   * - Cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 150
     - 133
   * - Ports, pins, pin order, outline, placement, clock tree, base layers
     - kept
     - kept (frozen 7 of 7)

The 133 are the 116 changed nets and 17 neighbours that the router moved
beside new pins although they were held, two clock leaves
(``clknet_leaf_44_clk``, ``clknet_leaf_49_clk``) among them. The first layout
moved 19.

``make gds-layers`` compares the 3.0 and 3.1 GDS cell by cell and layer by
layer. Only Metal1 to Metal5 and Via1 to Via4 differ, Metal1 through the via
cells of Via1, and TopMetal1, TopMetal2 and every base layer are unchanged.
Its cases pass a Metal3 square and fail a GatPoly square and a moved nand2.

::

   layer    name                  shapes gone   shapes new        instances
   8/0      Metal1.drawing                  0            0              251
   10/0     Metal2.drawing                439          409              821
   19/0     Via1.drawing                    0            0              251
   29/0     Via2.drawing                    0            0              570
   30/0     Metal3.drawing                296          652             1032
   49/0     Via3.drawing                    0            0              462
   50/0     Metal4.drawing                110          467              784
   66/0     Via4.drawing                    0            0              322
   67/0     Metal5.drawing                 23          311              322
   9 layers differ
   GDS LAYERS PASS

``make netlist-change`` finds all 203 pin changes of the fit in the 3.1
netlist and no other difference in 43,195 cells and 157,239 pins.

Changed paths and wires
-----------------------

``make rel-changed-paths`` times every changed net at its loads from each
grade's sign-off parasitics and constraints.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 7.14 ns
     - Setup, 8.70 ns
     - Hold, both
   * - ``func``, slow
     - +0.127
     - +1.687
     - +0.412
   * - ``func``, fast
     - +4.362
     - +5.922
     - +0.142
   * - ``shift``, slow
     - +32.987
     - +32.987
     - +0.412
   * - ``shift``, fast
     - +37.222
     - +37.222
     - +0.142

The worst setup is the read-back of bit 15 (``ctrl_mask_read[7]`` into
``register_value[15]``), which is also the block's worst path on 3.1. The
worst hold is the scan output of ``spare_rf_flop_7``. The channel gates'
enables keep +0.445 ns or more.

``make changed-nets`` gives each net's routed length against the fit's
figure between cell centres. The 90 nets that carry connections of the fit
hold 18,756 um of wire, whole nets, against 15,993 um between centres for the
148 new connections. The longest changed net is ``accept_window_n[2]`` with
763 um (850 um between centres for its two connections), and the longest
connection of the fit is 551 um. Their wire lies mostly on Metal4 and Metal5.

Before and after
----------------

Release 3.0 figures are from run 18. Timing is the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup, ``func``, 7.14 ns, slow / typical / fast (ns)
     - +0.170 / +1.217 / +1.703
     - +0.127 / +1.216 / +1.703
   * - Setup, ``func``, 8.70 ns, slow / typical / fast (ns)
     - +1.730 / +2.777 / +3.263
     - +1.687 / +2.776 / +3.263
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.286 / +0.169 / +0.084
     - +0.286 / +0.168 / +0.084
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.238 / +0.127 / +0.054
     - +0.238 / +0.127 / +0.054
   * - Insertion delay, slow / typical / fast (ns)
     - 1.888 / 1.178 / 0.778
     - 1.893 / 1.180 / 0.779
   * - Bank clock ahead of its read registers, slow (ns)
     - 0.45 to 0.79
     - 0.45 to 0.79, against 0.26 to 0.30 needed
   * - Port B setup slack per bank, slow (ns, views' parasitics)
     - 0.945 to 2.351
     - 0.936 to 2.344
   * - Power at 140 MHz, full load / two channels / idle
     - 26.077 mW / 36.7% / 10.9%
     - 26.087 mW / 36.7% / 10.9%
   * - Power at 115 MHz, full load / two channels / idle
     - 21.414 mW / 36.7% / 10.9%
     - 21.422 mW / 36.7% / 10.9%
   * - Power, sign-off, 140 / 115 MHz
     - 57.46 mW / 47.50 mW
     - 57.47 mW / 47.51 mW
   * - IR drop, sign-off, 140 / 115 MHz
     - 0.941 mV / 0.773 mV
     - 0.941 mV / 0.773 mV
   * - Wire, vias
     - 2,595,280 um, 347,680
     - 2,606,952 um, 348,379
   * - Registers (sign-off), synthesized cells
     - 7,441, 33,718
     - 7,457, 33,796
   * - Scan chains on ``clk`` / ``reg_clk`` (flops)
     - 1,058, 1,059 (six) / 70
     - the same, with the 16 flops taken in their places

The power figures are from ``make rel-checks`` (``power``, ``power-115``) on
the 3.1 netlist with the 3.1 bench, whose workload sets no mask. The power
check still counts the 67 spares taken among the spares, whose idle share it
gives as 0.514 mW. Every bank keeps both clock pins on one net within 0 ps.

Function and proof
------------------

The patched model regenerates the 19 cases of 3.0 unchanged and gives eight
mask cases. Their sequences run after those of ``calib``, ``frames`` and
``reset_reg``, since the sign-off takes at most 12 bench runs; the first full
3.1 sign-offs, with three runs of their own, failed ``design`` on ``15 runs
(at most 12)``. ``make mask-mutants`` kills 13 of 13 mutants. The changed
netlist was proved equal to the 3.1 RTL (``make rel-prove``, registers
matched by the proof rather than by name), and the sign-off's ``equiv``
and ``rtl`` checks pass on the routed netlist, the spare flops under their
spare names.

Views
-----

``make rel-views`` wrote the 3.1 views. ``make rel-views-compare`` finds the
3.1 LEF equal to 3.0's byte for byte and the same pins, arcs and timing types
in the Liberty of both corners, and fails on an abstract with a pin moved.
The view check passes within 8 ps.

The kit's extra DRC rules
-------------------------

``signoff run signoff/tof_hist_3_1.toml --only drc -D decks=full`` on a copy
of the 3.1 layout (the same DEF) passed, 3 of 3 items, in 4,670 s. The banks
are black boxes, and the density rules were not run, since the layout has no
fill.

Not checked
-----------

The bench does not see that a masked channel's clock gate stays closed, and no
gate-level simulation of the mask was run. The 17 neighbours that the router
moved were not asked for, and the router gives no setting that holds them.
The two window buffers left without a load stay in the layout.
