Run 16: release 2.1, the bank access rule as a change on the 2.0 layout
=======================================================================

Release 2.1 keeps port A of each bank from reading a word on an edge on which
port B writes it, and puts both clock pins of each bank on one net
(specification, Update unit, Bank access rule (release 2.1)). The change was
brought into the routed 2.0 database rather than laid out anew, as release
1.1 was into 1.0. ``make rel-final`` applies ``eco/bank_access.patch`` to a
copy of the sources, synthesizes the copy with the 2.0 script, compares it
with the 2.0 netlist, proves the changed netlist against the patched RTL and
changes the 2.0 layout's ``6_final.odb``. The whole change takes under a
minute, and a second run gave the same DEF byte for byte.

The bench on release 2.0
------------------------

The patched bench checks the rule at every bank's pins (verification, Release
2.1 bank access). On the release 2.0 RTL every one of the 12 runs fails at
its first conflict; the compiled ``workload`` run stops with::

   [61129000] %Error: bank_model.sv:126: Assertion failed in tof_hist_tb.dut.g_channel[7].u_update.u_ram.u_sram.u_check.fault: bank 7 (tof_hist_tb.dut.g_channel[7].u_update.u_ram.u_sram): port A reads address 327 on the edge on which port B writes it at 61129.1 ns

On the release 2.1 RTL all 12 runs pass, and so does the synthesized 2.1
netlist in the sign-off's gate-level runs. The three mutants of the change
are killed (``make rel-mutants``), and the case ``access_drain`` measures five
edges from bank 0's last update write to its first readout read.

The synthesized difference
--------------------------

The point-by-point comparison of the 2.0 netlist with the patched synthesis
compared 25,662 points and found sixteen that differ, the ``A_MEN`` and
``A_REN`` pins of the eight banks::

    pin g_channel[0].u_update.u_ram.u_sram/A_MEN
    pin g_channel[0].u_update.u_ram.u_sram/A_REN
    ...
    pin g_channel[7].u_update.u_ram.u_sram/A_REN

A difference at a macro clock pin or at a point of another kind still fails,
and so does a register without partner (``make rel-compare-cases``)::

    FAIL the comparison gave no answer (exit 2)
    FAIL unread point g_channel[3].u_update.u_ram.u_sram.B_CLK

Walked back to registers, the cones of the sixteen pins came to 182 cells,
because synthesis had merged part of the engine's read select into each
bank's enable. The walk therefore stops at any net whose logic the routed
layout already has, matched by structure against the layout's own netlist
with drive strengths, buffers and inverter pairs left out. That leaves 133
cells, about 16 a bank (nine XNOR or XOR gates, the reduction, the enable
gate and a share of the read select decode). A first version matched against
the 2.0 synthesized netlist, and the proof failed on bank 4::

    diagnosis: suspect: eco_28617 (sg13g2_nor4_1) net eco_02680, should be the
    complement of the golden's _3547_

The layout's repair had kept the name of ``_28276_`` (an inverter of
``event_valid``) but put a second inverter ahead of it, so the cell gave the
true signal. Matching against the layout's netlist cured it. The netlist is
proved equal to the patched RTL before any cell is placed (``make rel-prove``).

Clock pins
----------

Each bank's ``B_CLK`` leaves its leaf for ``bank_read_clock_N``, the net of
``bank_read_buffer_N`` that drives the bank's ``A_CLK``. The six leaves that
drove ``B_CLK`` pins drove nothing else, and five trunk buffers above them fed
only those leaves. A first complete layout kept the eleven buffers without a
load, and the insertion delay script then failed on their nets, which have no
parasitics. They are now removed with the four repair buffers that drove only
the old enable pins, as the tree step removes repeaters left without a load.
The goal on removed cells was raised from 8 to 19 for them, with its reason in
the configuration. Idle power fell by 0.17 mW at 140 MHz with them gone.

Placement and repair
--------------------

A first placement put every cone cell beside the bank pin that it feeds. The
compare inputs (``event_bin`` of the arrival register) sit near the middle of
the die, up to 1,000 um from banks 6 and 7, and repair of drive and slew
added 36 buffers, 31 of them on those long nets. Cells that drive a bank pin
now sit beside it and the rest between their placed neighbours, and each
reused net is taken from the copy, buffered or not, nearest its new loads
within the fanout limit of 8.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst ``A_MEN`` setup, placed, before repair
     - Buffers added by repair
   * - Every cone cell at its bank pin
     - -1.520 ns
     - 36
   * - Enable gates at the pin, the rest between neighbours
     - +0.581 ns
     - 16

Repair runs only on the cells and nets of the change, for drive, slew and
hold, and a setup miss at a changed pin stops the run. Of the 16 buffers, 14
split existing nets with no copy that had room for the new pins within the
fanout limit, and two cure slew on new nets. Incremental global and detailed
routing of the 339 touched nets ended with no violation, and 243,273 of the
243,780 fillers were put back under their own names. The 2.0 repair pass in
each mode then changed nothing::

    [INFO FLW-0960] routed design has no timing or limit violations, nothing to change

Frozen check and goals
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 2.1
   * - ``cells_added``
     - <= 157
     - 149
   * - ``cells_removed``
     - <= 19 (8 before the clock buffers)
     - 15
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - <= 500
     - 402

Ports, pins, pin order, outline, placement and clock tree show no change
beyond the ``[frozen]`` exceptions: the fifteen removed cells and the eight
banks as changed clock sinks.

Slack at the bank pins
----------------------

The enable cone met setup with room, so no register stage was added and the
chains keep their 2.0 lengths. The plan's estimate of about 4 ns assumed the
compare beside the bank. The ``event_bin`` registers lie up to 1,000 um away,
and ``A_CLK`` is 0.42 to 0.61 ns ahead of them. Worst over the eight banks,
setup / hold in ns, from the sign-off's parasitics and constraints (``make
rel-bank-pins``):

.. list-table::
   :header-rows: 1

   * - Pins
     - ``func`` slow
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` fast
   * - ``A_MEN``
     - +1.268 / +1.032
     - +4.799 / +0.306
     - +34.128 / +1.032
     - +37.659 / +0.306
   * - ``A_REN``
     - +1.589 / +0.997
     - +4.924 / +0.294
     - +34.449 / +0.997
     - +37.784 / +0.294
   * - ``B_DIN``
     - +1.870 / +0.454
     - +4.872 / +0.154
     - +34.730 / +0.454
     - +37.732 / +0.154
   * - ``B_ADDR``
     - +1.324 / +0.494
     - +4.672 / +0.147
     - +34.184 / +0.494
     - +37.532 / +0.147
   * - ``B_MEN``, ``B_WEN``
     - +1.428 / +0.631
     - +4.763 / +0.192
     - +34.288 / +0.631
     - +37.623 / +0.192

Port B setup slack per bank at the slow corner from ``make insertion-delay``
(views' parasitics), worst pin and worst ``B_DIN``, with both clock pins at
one arrival on every bank at every corner:

.. list-table::
   :header-rows: 1

   * - Bank
     - Release 2.0
     - Release 2.1
   * - 0
     - 2.108 (``B_ADDR[2]``), ``B_DIN`` 2.636
     - 1.701 (``B_ADDR[2]``), ``B_DIN`` 2.284
   * - 1
     - 1.571 (``B_ADDR[3]``), ``B_DIN`` 2.313
     - 1.273 (``B_ADDR[3]``), ``B_DIN`` 2.049
   * - 2
     - 1.589 (``B_ADDR[2]``), ``B_DIN`` 2.184
     - 1.481 (``B_ADDR[2]``), ``B_DIN`` 2.150
   * - 3
     - 1.974 (``B_ADDR[2]``), ``B_DIN`` 2.611
     - 1.805 (``B_ADDR[2]``), ``B_DIN`` 2.505
   * - 4
     - 2.128 (``B_DIN[15]``)
     - 1.834 (``B_DIN[15]``)
   * - 5
     - 2.298 (``B_ADDR[7]``), ``B_DIN`` 2.308
     - 1.996 (``B_ADDR[7]``), ``B_DIN`` 2.148
   * - 6
     - 2.233 (``B_DIN[15]``)
     - 1.971 (``B_ADDR[7]``), ``B_DIN`` 2.041
   * - 7
     - 2.121 (``B_ADDR[7]``), ``B_DIN`` 2.929
     - 1.852 (``B_ADDR[7]``), ``B_DIN`` 2.729

Each bank loses what its ``B_CLK`` trailed by in 2.0 (0.00 to 0.39 ns), and
the port B address, not the loop to ``B_DIN``, is the tightest port B pin. The
check fails on the 2.0 layout (``make insertion-delay-cases``)::

    FAIL bank g_channel[0].u_update.u_ram.u_sram: A_CLK and B_CLK arrive 0.388 ns apart, over 0.010 ns

Sign-off
--------

``signoff run signoff/tof_hist_2_1.toml --record`` and ``signoff run
signoff/tof_hist_2_1_115.toml --record`` on the final layout (DEF
``a2dd8b56...``) ended in ``SIGNOFF PASS tof_hist_2_1: 30 passed`` and
``SIGNOFF PASS tof_hist_2_1_115: 30 passed``, with ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable (rows written). The worst setup at
7.14 ns is the bank read of channel 7 at the slow corner, +0.162 ns::

    0.162 g_channel[7].u_update.u_ram.u_sram -> g_channel[7].u_update.rd_data[7]$_DFF_PP0_ (clk)
        launch clock 1.337, bank clock-to-output 6.703, capture clock 1.603, skew +0.266,
        uncertainty -0.260, setup time -0.323

``make rel-checks`` passed on the same layout: insertion delay with both bank
clock pins held together, scan shift against the 2.1 column, the reset check
on the RTL and the netlist, power at both grades, the floorplan rules on the
routed design, the view check and worst paths.

On a clean clone of ``bce3314`` with ``build/`` empty, ``make signoff`` ran
the four sign-offs under the release bars and the own checks of both layouts
in 71 minutes and exited 0, with both DEFs equal byte for byte to the ones
above::

    SIGNOFF PASS tof_hist_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tof_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tof_hist_2_1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tof_hist_2_1_115: 31 passed; not applicable: rebuilt, levels, faults
    3 of 3 mutants killed

The two layout-change scripts then took their shared steps (pin record,
limit check, rerouting, corner extraction) from one file, and the scan twins
of a new register from the flow's table. ``make final`` and ``make rel-final``
rebuilt both DEFs byte for byte, and ``make signoff`` on a clean clone of
``37634f1`` gave the same four verdicts with the own checks passing, in
70 minutes.

Before and after
----------------

Release 2.0 figures are from run 15 and the clean-clone sign-off of this run,
those of 2.1 from its sign-off and ``make rel-checks``. The suppressed share is
that of the release 2.0 bank reads in each power workload, from the bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.151 / +1.284 / +1.746
     - +0.162 / +1.283 / +1.745
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.330 / +0.186 / +0.074
     - +0.345 / +0.186 / +0.074
   * - Setup, ``shift``, slow / typical / fast (ns)
     - +19.918 / +20.659 / +21.060
     - +19.932 / +20.659 / +21.060
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.300 / +0.176 / +0.074
     - +0.301 / +0.176 / +0.074
   * - Setup at 8.70 ns, slow
     - +1.711
     - +1.722
   * - Cells, synthesized / placed
     - 33,906 / 42,514
     - 33,973 / 42,648
   * - Insertion delay, slow / typical / fast (ns)
     - 1.859 / 1.155 / 0.762
     - 1.850 / 1.149 / 0.758
   * - ``B_CLK`` after ``A_CLK``, slow
     - 0.000 to 0.388 ns
     - 0.000 ns
   * - Power at 140 MHz, full load / two channels / idle
     - 25.776 mW / 35.0% / 8.5%
     - 26.059 mW / 34.3% / 7.8%
   * - Power at 115 MHz, full load / two channels / idle
     - 21.165 mW / 35.0% / 8.6%
     - 21.396 mW / 34.4% / 7.8%
   * - Banks at 140 MHz, full load (beside the above)
     - 38.245 mW
     - 37.020 mW
   * - Suppressed reads, full load / two channels / idle
     - none
     - 3.68% / 2.59% / 0.02%
   * - Power, sign-off, 140 MHz
     - 58.26 mW
     - 57.42 mW
   * - IR drop, sign-off, 140 MHz / 115 MHz
     - 0.645 mV / 0.53 mV
     - 0.686 mV / 0.565 mV

The cells rose by 0.28 mW at full load with the compare, which switches with
every event bin, and fell in idle with the eleven clock buffers gone. The
banks read 3.7% less at full load.

Views
-----

``make rel-views`` wrote the 2.1 views under ``build/tof_hist_2_1/views``.
The LEF is byte for byte the 2.0 LEF. The Liberty files have the same pins,
arcs and table shapes as 2.0's, with values that differ, and the view check
holds them to the layout.

The kit's extra DRC rules
-------------------------

Each ran on a copy of the layout's DEF, GDS and netlist under
``build/drc_20`` and ``build/drc_21``, so that no rebuild could change what it
read, with the kit's extra rules switched on by ``-D decks=full``. Both ran
beside other runs on the machine.

.. list-table::
   :header-rows: 1

   * - Layout
     - Command
     - Result
     - Time
   * - Release 2.0 (DEF ``0229faaf...``)
     - ``signoff run signoff/tof_hist_140.toml --only drc -D decks=full -D layout=drc_20``
     - ``PASS drc 3 of 3 items passed``, 862 rules, no marker
     - 4,000 s
   * - Release 2.1 (DEF ``a2dd8b56...``)
     - ``signoff run signoff/tof_hist_2_1.toml --only drc -D decks=full -D layout=drc_21``
     - ``PASS drc 3 of 3 items passed``, 862 rules, no marker
     - 4,803 s

Both runs note that the banks are black boxes, not checked inside, and that
density was not checked.

Open
----

- The kit's density rules were not run on either layout, which has no fill.
- The bank Liberty still gives no timing between ``A_CLK`` and ``B_CLK``.
  The rule removes both unspecified cases, and with one net per bank the
  macro is used as a single-clock memory.
