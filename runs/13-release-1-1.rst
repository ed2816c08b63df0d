Run 13: release 1.1, the saturation flag as a change on the 1.0 layout
======================================================================

Release 1.1 adds the ``saturated`` flag in bit 57 of the peak word. The make
targets and files named here are those of its release commit, ``0a72d02``. The chip
is placed around the 1.0 abstract, so the flag was brought into the routed
1.0 database rather than laid out anew. ``eco/saturation_flag.patch`` holds
the change to the RTL, the model, the bench and the cases, and ``make
rel-final`` applies it to a copy of the sources, synthesizes the copy with the
1.0 script, and changes the 1.0 database (the 1.0 layout's ``6_final.odb``,
whose DEF is the one run 10 signed off). The 1.0 layout still rebuilds byte
for byte, and the change itself is deterministic: two builds gave the same
DEF.

What changed
------------

The register-by-register comparison of the 1.0 netlist with the changed
synthesis, with the twelve new registers cut out and their outputs made
inputs of both, compared 23,970 points and found one that differs::

    register u_engine.word[57]$_DFF_PP0_

The changed synthesis names that register ``$_DFFE_PP0P_``, since peak 2's
word now holds bit 57 instead of loading 0; the comparison pairs it by its
output. Without the cut, nothing pairs the new registers and the comparison
gives no answer (``make rel-compare-cases``).

The fan-in cones of the twelve new registers and of ``word[57]``, traced back
to registers, came to 16 cells once the synthesized buffers were left out
(four ``nand4``, one ``nor4``, six inverters, two ``nand2``, one each of
``a21o``, ``a22oi`` and ``o21ai``) and 32 leaves, all register outputs. One
1.0 cell, ``_34420_``, drove only the old data input of ``word[57]`` and was
removed with it. The netlist after the edit was proved equal to the changed
RTL before anything was placed (``make rel-prove``, 26 s), and the run that
places and routes goes on only if its netlist is the proved one.

New flops
---------

Each new flop went into the scan chain just ahead of its neighbour, the
nearest flop behind the same clock gate, and took its clock, reset and scan
enable from the nearest nets of the neighbour's trees that drive fewer than
eight pins. ``make rel-sinks`` gives the clock net, its pins, the clock
arrival and the hold slack of each at the fast corner, from the sign-off's
parasitics and constraints (the two modes give the same figures):

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock net
     - Pins
     - Arrival (ns)
     - Hold D (ns)
     - Hold scan in (ns)
     - Hold at the next flop's scan in (ns)
   * - ``accumulate_saturated``
     - ``clknet_leaf_8__01300_``
     - 7
     - 0.822
     - 0.247
     - 0.237
     - 0.269
   * - ``u_divider.scaled_saturated``
     - ``clknet_leaf_5__01299_``
     - 8
     - 0.826
     - 0.252
     - 0.157
     - 0.179
   * - ``u_divider.seed_saturated``
     - ``clknet_leaf_4__01298_``
     - 7
     - 0.827
     - 0.154
     - 0.154
     - 0.197
   * - ``u_divider.trial_saturated``
     - ``clknet_leaf_7__01297_``
     - 7
     - 0.826
     - 0.158
     - 0.160
     - 0.175
   * - ``u_divider.error_saturated``
     - ``clknet_leaf_10__01288_``
     - 6
     - 0.828
     - 0.151
     - 0.189
     - 0.184
   * - ``u_divider.refined_saturated``
     - ``clknet_0__01279_``
     - 4
     - 0.737
     - 0.242
     - 0.254
     - 0.113
   * - ``u_divider.partial_saturated``
     - ``clknet_leaf_13__01261_``
     - 6
     - 0.813
     - 0.108
     - 0.178
     - 0.189
   * - ``u_divider.quotient_saturated``
     - ``clknet_leaf_9__01242_``
     - 8
     - 0.833
     - 0.145
     - 0.163
     - 0.193
   * - ``u_divider.out_saturated``
     - ``clknet_leaf_3__01240_``
     - 6
     - 0.805
     - 0.183
     - 0.284
     - 0.193
   * - ``u_filter.pair_saturated``
     - ``clknet_leaf_12__01229_``
     - 7
     - 0.809
     - 0.151
     - 0.303
     - 0.191
   * - ``u_filter.out_saturated``
     - ``clknet_leaf_4__01223_``
     - 8
     - 0.826
     - 0.136
     - 0.187
     - 0.316
   * - ``u_search.saturated``
     - ``clknet_leaf_0__01219_``
     - 7
     - 0.799
     - 0.343
     - 0.190
     - 0.256

Every leaf behind the refined stage's gate already drove eight pins: the
stage has 72 registers on nine leaves. ``refined_saturated`` therefore hangs on
the gate's own output net, which drove three buffers, so it is clocked about
0.09 ns before the leaves of its gate. Its paths keep 0.113 ns of hold or
more, but its clock pin has the block's largest clock slew, 105 ps at
typical against the limit of 150 ps, where 1.0's largest was 56 ps. The
sign-off's clock skew figure rose from 0.203 to 0.292 ns; the pair behind it
was not identified. A first attempt took a net of the trunk that carried the
inverted clock, since the tree holds inverter pairs; the proof failed on that
flop's clock and the script now keeps only nets an even number of inverters
behind the gate. A second one clocked the flops right but gave some reset
and scan enable nets a ninth pin; the script now picks those nets under the
same fanout limit. Chains 1, 3 and 4 grew by 3, 4 and 5 flops, to 1,001,
1,003 and 1,003 (``doc/scan_chains.csv``).

Placement, routing and repair
-----------------------------

The new cells were placed at the middle of the placed cells that drive them
and that they drive, each new flop on its neighbour, and legalized with every
other cell locked. A first version placed them by their drivers alone; with
the loads counted, the new flops found other neighbours, and the scan shift
check failed on the table written for the first version::

    FAIL scan chain 1 holds 1001 flops, the table states 999 for release 1.1
    FAIL scan chain 4 holds 1003 flops, the table states 1004 for release 1.1
    FAIL scan chain 5 holds 998 flops, the table states 999 for release 1.1

The table was corrected to the layout below. In the legalization 258 of
the 252,987 fillers made room and the rest were put back under their own
names. Incremental global routing and detailed routing then took under a
second each, with no violation. The 1.0 repair pass, run in each mode with
the sign-off's cell Liberty, found nothing to change::

    [INFO FLW-0960] routed design has no timing or limit violations, nothing to change

The whole change, from the patch to the GDS, takes about a minute.

The picture of the change (``doc/layout_1_1.png`` and ``make rel-picture`` of the
release commit ``0a72d02``) shows the region of the change without its wires:
most new cells sit among the engine's registers south of the bank in the
picture, and a few north of it.

Frozen check and goals
----------------------

The goals were set from the synthesized difference before the first
sign-off run: 28 cells (twelve registers and sixteen cone cells) with up to
32 more for repair, one removed cell, none resized or moved, and up to 250
rerouted nets, about a hundred with new pins and room for the router's moves
around them. The ``[frozen]`` table keeps ports, pins, pin order, outline,
placement and clock tree against the 1.0 DEF, with ``_34420_`` and the twelve
new clock sinks listed as exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
   * - ``cells_added``
     - <= 60
     - 28
   * - ``cells_removed``
     - <= 1
     - 1
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - <= 250
     - 107

Sign-off
--------

A first run without the function group (``--only
logic,timing,layout,decks,project``) passed every check it ran on the first
layout but failed ``goals`` and ``record``: the bench figures that the locked
goals bound come only from the bench, and ``runs/signoff.csv`` had no row for
``tof_hist_1_1`` yet. A first clean-clone ``make signoff`` was stopped while
it rebuilt 1.0, when the placement of the new cells changed.

``signoff run signoff/tof_hist_1_1.toml --record`` on the release 1.1 layout
ended in::

    PASS  frozen       7 of 7 items passed, 205 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tof_hist_1_1: 30 passed; not applicable: rebuilt, levels, faults, record

``equiv`` proved the final netlist against the changed synthesis and ``rtl``
against the changed RTL (176 of 22,777 points on random cycles, as in 1.0).
The bench's twelve runs took 22 s, gate simulation passed all 24 items, and
the mutants caught 30 of 30 and 18 of 20 in control logic, the two survivors
being the divider valid bits of 1.0. Coverage is 100% of lines and 271 of 272
branches. The DRC ran the kit's main decks only, as at 1.0.

Before and after
----------------

Sign-off figures come from the 1.0 release run of run 11 and the 1.1 run
above; the others from the own checks on each layout (``make insertion-delay
power`` and ``make rel-checks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells placed (fillers aside), flops
     - 41,571, 7,057
     - 41,598, 7,069
   * - Flops behind clock gates
     - 7,020 (99.5%)
     - 7,032 (99.5%)
   * - Setup, ``func``, slow / typical / fast (ns)
     - +1.216 / +2.495 / +3.078
     - +1.216 / +2.495 / +3.078
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.314 / +0.160 / +0.076
     - +0.314 / +0.160 / +0.076
   * - Setup, ``shift``, slow / typical / fast (ns)
     - +19.298 / +20.307 / +20.874
     - +19.298 / +20.307 / +20.874
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.199 / +0.108 / +0.048
     - +0.199 / +0.108 / +0.048
   * - Insertion delay, slow / typical / fast (ns)
     - 1.998 / 1.237 / 0.800
     - 1.998 / 1.237 / 0.800
   * - Clock skew, clock slew (sign-off)
     - 0.203 ns, 56 ps
     - 0.292 ns, 105 ps
   * - Full load, standard cells (mW)
     - 21.637
     - 21.644
   * - Two channels (mW, share)
     - 7.240, 33.5%
     - 7.245, 33.5%
   * - Idle (mW, share)
     - 1.142, 5.3%
     - 1.143, 5.3%
   * - Static IR drop, worst rail
     - 0.09% (1.03 mV)
     - 0.09% (1.03 mV)

The worst paths of each mode are those of 1.0 (``make rel-checks``, worst
paths): setup +1.216 ns in the register file's read multiplexer, hold +0.076
ns into channel 2's read register, shift hold +0.048 ns from ``scan_in[7]``.

Views
-----

``make rel-views`` wrote the 1.1 views under ``build/tof_hist_1_1/views``.
The LEF is byte for byte the 1.0 LEF. The Liberty has the same arcs, with
``res_data[57]`` timed from ``clk`` as in 1.0 (2.366 ns against 2.366 ns in
the first entry at slow); the largest change is the early clock latency of
``clk``, 67 ps lower at slow, from ``refined_saturated``. The view check
passed on the 1.1 layout.

Not run or open
---------------

The kit's extra DRC rules and the density rules were not run on the 1.1
layout. The clock slew and skew figures above are the cost of the full leaf
behind the refined stage; a leaf buffer of its own would have changed the
clock tree, which the frozen check keeps.

Clean clone
-----------

A clean clone of commit ``0a72d02`` with ``build/`` empty ran ``make
signoff`` in 35 minutes with exit status 0. It rebuilt the 1.0 layout, whose
DEF is byte for byte the release 1.0 DEF, and the 1.1 layout, whose DEF
equals the one above, and ended::

    SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 205 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tof_hist_1_1: 31 passed; not applicable: rebuilt, levels, faults

with every own check passing on both layouts (insertion delay at three
corners, scan shift with each release's chain lengths, reset check on the RTL
and the netlist, power, floorplan, view check, the FRAMES wrap on 1.0, worst
paths, and the new flops' report with the figures above). Later commits
change documents, the picture target and the two timing reports' shared
session, whose output was compared unchanged. ``.ci/run`` on a clean clone
of ``0a72d02`` with an empty ``HOME`` passed 11 of 11 steps in 3.3 minutes.

``signoff run signoff/tof_hist_1_1.toml --release`` on the clean clone's 1.1
layout, in a folder of its own, also ended in ``SIGNOFF PASS tof_hist_1_1:
31 passed`` with nothing open; it leaves out the kit's extra DRC rules, as at
1.0. ``.ci/run`` on a clean clone of ``0943c95`` with an empty ``HOME``
passed 11 of 11 steps in 5 minutes.

The change's own code was read again for repeated work. Its layout steps had
followed file dates and now follow a digest of their inputs, as the 1.0
stages do; ``.ci/run`` on a clean clone of ``1027804`` passed 11 of 11 steps
afterwards. Two pairs are left: the script's opening and extraction lines,
and its sweep of logic left without loads, repeat lines of the 1.0 scripts
``flow/eco.tcl`` and ``flow/scan_stitch.tcl``, which keep them inside their
own bodies and stay unchanged so that 1.0 rebuilds as signed off.

