Integration
===========

Sanxenxo-HIST is delivered as a hard block, ``tof_hist``, for the receiver's
top level. ``make views`` builds the hand-off views under
``build/tof_hist/views`` from the committed sources, and ``make view-check``
holds them to the routed layout. Figures in this document come from the
release 2.0 layout and the runs named in each table (run 15, release 2.0),
unless a table names release 1.0. The one layout serves both speed grades,
140 MHz and 115 MHz; the timing models are written at 7.14 ns.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``tof_hist.gds``
   * - Abstract
     - ``tof_hist.lef``
   * - Timing, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - ``tof_hist_slow.lib``, ``tof_hist_fast.lib``
   * - Netlist
     - ``tof_hist.v``
   * - Parasitics, slow and fast
     - ``tof_hist_slow.spef``, ``tof_hist_fast.spef``
   * - Constraints of the functional mode
     - ``tof_hist_func.sdc``, and an identical ``tof_hist.sdc``
   * - The same at 115 MHz
     - ``tof_hist_func_115.sdc``
   * - Constraints of the scan shift mode
     - ``tof_hist_shift.sdc``

The timing models are written one corner per session, from the platform's
cell Liberty that the sign-off also reads, and from constraints without a
driving cell, so that their clock-to-output arcs are the block's own. The
115 MHz constraints are the functional ones with ``clk`` and every bound of
one core period at 8.70 ns (release 6.1), and the view check reads them at
that grade.

Outline and pins
----------------

The die is 2069.76 by 1304.10 um, with the core at 9.60 and 11.34 um from its
edges. The block routes signals on Metal2 to Metal5 and keeps TopMetal2 free
for the chip.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side and layer
     - Timed against
     - Budget at the pin (min, max)
   * - ``clk``
     - north, Metal2, middle of the edge
     - 140 MHz (7.14 ns) or 115 MHz (8.70 ns), 25 MHz in shift
     -
   * - ``reg_clk``
     - north, Metal2
     - 25 MHz clock (40 ns), asynchronous to ``clk``
     -
   * - ``ev_valid[7:0]``, ``ev_therm[255:0]``, ``ev_coarse[87:0]``,
       ``ev_shot``
     - south, Metal2, in channel order from west to east
     - ``clk``
     - input 0 and 3.5 ns
   * - ``res_valid``, ``res_data[63:0]``
     - north, Metal2
     - ``clk``
     - output 0 and 4.3 ns, 20 fF
   * - ``res_ready``
     - north, Metal2
     - ``clk``
     - input 0 and 4.3 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - north, Metal2
     - ``reg_clk``
     - input 0 and 18 ns
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - north, Metal2
     - ``reg_clk``
     - output 0 and 18 ns, 10 fF
   * - ``rst_n``, ``reg_rst_n``
     - north, Metal2
     - asynchronous
     - at most one core period (``rst_n``) and 40 ns (``reg_rst_n``) to the
       synchronizers, clock latency not counted
   * - ``scan_en``, ``test_mode``
     - north, Metal2
     - held at 0 in functional mode
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, Metal2
     - the chain's clock, shift mode only
     - 0 and 18 ns, 10 fF
   * - ``VDD``, ``VSS``
     - TopMetal1 straps over the whole core height
     -
     -

Each input is driven by ``sg13g2_buf_2`` in the block's constraints. Budgets
count from the clock arrival at the block's port registers, not from the pin:
the tree gives those registers their mean latency within the distances given
in Clocks and latency. ``res_ready`` selects the result FIFO's next state
directly, so it must meet its input budget.

Using the timing models
-----------------------

The models stand in for the block in a top that times its own paths to the
block's pins. ``make view-check`` reads each model in a one-instance top with
the block's budgets and compares each port group's worst slack with flat
timing of the routed netlist at the same corner. Three rules make them agree.

* A budget that counts from a port register in the block counts from the
  clock edge at the top, with that register's clock arrival added (early for
  the minimum, late for the maximum). The top therefore needs the arrivals in
  the latency table below.
* The model's clock-to-output arcs carry no on-chip-variation derate, while
  its setup and hold arcs already hold it. The top keeps the block's derates
  of 0.95 and 1.05, without which the output groups read optimistic.
* The model's reset arcs hold the clock arrival at the reset synchronizers,
  which the block's own reset bounds leave out. Their slack therefore exceeds
  the flat one by up to that arrival (0.93 ns at slow, 0.36 ns at fast, for
  ``rst_n``). The top should bound ``rst_n`` and ``reg_rst_n`` by its own
  maximum delay to the pin and not rely on these arcs.

.. list-table:: Worst slack of each port group at 7.14 ns, model against flat timing, ns (make view-check)
   :header-rows: 1

   * - Group
     - Corner
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
   * - Events
     - slow
     - 1.122
     - 1.130
     - 0.350
     - 0.351
   * - Results
     - slow
     - 0.980
     - 0.982
     - 0.563
     - 0.562
   * - ``res_ready``
     - slow
     - 0.468
     - 0.468
     - 0.483
     - 0.484
   * - Register requests
     - slow
     - 19.953
     - 19.952
     - 0.349
     - 0.348
   * - Register replies
     - slow
     - 20.729
     - 20.732
     - 0.397
     - 0.395
   * - Events
     - fast
     - 2.544
     - 2.550
     - 0.122
     - 0.122
   * - Results
     - fast
     - 2.005
     - 2.006
     - 0.205
     - 0.204
   * - ``res_ready``
     - fast
     - 1.762
     - 1.762
     - 0.155
     - 0.155
   * - Register requests
     - fast
     - 21.081
     - 21.081
     - 0.096
     - 0.096
   * - Register replies
     - fast
     - 21.364
     - 21.366
     - 0.133
     - 0.132

The largest difference is 8 ps (events, setup, slow). The check fails above
50 ps, and it failed as it should on a LEF with ``res_valid`` moved to the
south edge, on one with ``reg_ack`` renamed, and on a slow model with the
result arcs 100 ps late (``make view-check-cases``).

Clocks and latency
------------------

``clk`` shares its root with the TDC readout and the serializer, which have
short trees. ``reg_clk`` is asynchronous to ``clk``. The tree was built for an
insertion delay of at most 2.7 ns at every corner. Both clock pins of each
bank hang on a buffer of their own higher up the tree and run ahead of the
registers that capture the bank's read data (the specification, Bank clocks).
In release 2.0 only ``A_CLK`` did, and ``B_CLK`` stayed on its leaf. The
figures are those of the delivered layouts, release 4.0's for the 512-bin
build and release 6.0's for the 1,024-bin build.

.. list-table:: Clock latency from the clock pins, ns (``make insertion-delay`` for the registers and bank clock pins, sign-off ``clocks`` for the port registers' mean, run 24)
   :header-rows: 1

   * - Build, corner
     - Registers on ``clk``
     - Bank clock pins, 16
     - Port registers on ``clk``, mean
     - Port registers on ``reg_clk``, mean
   * - 512 bins, slow
     - 1.871 to 2.257
     - 1.435 to 1.620
     - 1.952
     - 0.895
   * - 512 bins, typical
     - 1.164 to 1.395
     - 0.887 to 1.004
     - 1.252
     - 0.562
   * - 512 bins, fast
     - 0.760 to 0.912
     - 0.576 to 0.658
     - 0.849
     - 0.374
   * - 1,024 bins, slow
     - 1.777 to 2.141
     - 1.116 to 1.339
     - 1.863
     - 1.051
   * - 1,024 bins, typical
     - 1.090 to 1.319
     - 0.694 to 0.815
     - 1.173
     - 0.676
   * - 1,024 bins, fast
     - 0.710 to 0.851
     - 0.447 to 0.519
     - 0.781
     - 0.462

The registers on ``clk`` number 7,428 in the 512-bin build and 7,503 in the
1,024-bin build. The TDC readout registers that launch the events, and the
serializer that takes the results, should be balanced to the mean latency of
the block's port registers on ``clk`` at each corner, so that the block's
budgets hold as written. The port registers lie within 0.184, 0.103 and
0.066 ns of that mean at slow, typical and fast in the 512-bin build, and
within 0.139, 0.084 and 0.068 ns in the 1,024-bin build. On ``reg_clk`` they
lie within 0.039 ns (512 bins) and 0.077 ns (1,024 bins) of theirs.

Resets
------

Both resets are asserted asynchronously and released inside the block
through two flip-flops in each clock domain. Each must be held low for at
least 160 ns (4 ``reg_clk`` periods), alone or together. After ``rst_n``
rises the block clears its histograms for 512 cycles before a frame can
start, and ``test_mode`` makes the synchronizers transparent.

Scan
----

Every flip-flop is a scan flip-flop. Shift runs at 25 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1. ``make scan-shift`` shifts a pattern and a
walking one through every chain of the final netlist and holds the chains to
the lengths below, which differ between the releases (DR-15 of the design
review). A test program must take the column of the release it tests. From
release 3.0 the chains also hold the spare flops (specification, Spare
cells), and the ``clk`` chains of release 4.0 hold 16 flops more than those of
3.1.

.. csv-table:: Scan chain lengths in flip-flops
   :file: scan_chains.csv
   :header-rows: 1

The SRAMs' BIST ports are tied off in the block. In shift and capture the
banks are clocked on every edge with shifted enables and addresses, so their
contents are undefined after a scan test. The sweep that follows ``rst_n``
clears them, so a test program releases ``rst_n`` again after scan before the
block takes events. Release 2.1 holds its bank access rule only in functional
operation after that sweep.

Power
-----

Standard-cell power is computed at the typical corner (1.20 V, 25 C) from the
bench's activity on the final netlist with extracted parasitics, without cell
delays, so glitch power is left out (``make power``). Every frame uses 65,535
shots at one a cycle, a tail of 600 cycles, ``WINDOW`` 1024 and ``BINEXP`` 4
(bins of 16 quarter taps). The window of each figure is 70,295 cycles, from a
frame's opening edge through acquisition, tail and the 4,160 cycles allowed
for the readout. Idle takes the same length after the clear that follows the
reset.

.. list-table:: Standard-cell power, mW, at each grade's clock (make power at each grade)
   :header-rows: 1

   * - Workload
     - Channels and events
     - 140 MHz
     - 115 MHz
     - Limit
   * - Full load (``test=workload``)
     - all eight channels, an event on every cycle of acquisition and tail
     - 25.776
     - 21.165
     -
   * - Two channels (``test=two_channel``)
     - channels 0 and 1 as at full load, six quiet
     - 9.024 (35.0%)
     - 7.415 (35.0%)
     - 40%
   * - Idle (``test=idle``)
     - clock running, no frame open, no events
     - 2.203 (8.5%)
     - 1.817 (8.6%)
     - 15%
   * - Idle with stray events (``test=idle``)
     - no frame open, each channel with an event in half of 400 cycles, a
       shot in one cycle of ten
     - 4.142 (16.1%)
     - 3.409 (16.1%)
     -

Glitches are counted in a timed simulation of the release 3.1 netlist over
the full-load window at 140 MHz (``make glitch``, run 20). They make up 12.2%
of the toggles, from none in the clock tree to 39.6% in the divider, and
raise standard-cell power from 25.883 to 27.018 mW (4.4%) on the sign-off's
typical extraction.

The banks draw 38.245 mW at full load, 9.558 mW with two channels and
0.001 mW in idle at 140 MHz (31.392, 7.844 and 0.001 mW at 115 MHz), apart
from the figures above. The sign-off's own power figure for the full-load
run is 58.26 mW at 140 MHz and 48.16 mW at 115 MHz, banks included. Of
the flip-flops, 99.5% (7,578 of 7,616) sit behind a clock gate. Release 1.0
drew 21.637 mW at full load, 7.240 mW (33.5%) with two channels and 1.142 mW
(5.3%) in idle at 115 MHz. Idle is higher in release 2.0 because each
channel's input registers have a gate of their own on the root clock, which
runs in idle.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the TopMetal1 straps of the block's grid, 4 um wide
at a pitch of 75.6 um, 27 of each, running the height of the core. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS`` inside
the block. The chip grid on TopMetal2 must cross every strap and join it with
a TopVia2 array at each crossing.

The limit of 3% of 1.20 V per rail is shared between the levels, since their
drops add. The block takes 1% (12 mV) of it and leaves 2% to the chip grid,
its vias and the package. The sign-off's static analysis feeds each strap
over its whole length and gives 0.65 mV (0.05%) at 58.26 mW at 140 MHz, and
0.53 mV (0.04%) at 48.16 mW at 115 MHz.

The estimate below, on the release 2.0 layout, places ideal sources only where chip straps on TopMetal2
(10 um wide, horizontal) would cross the block's straps, and runs the open
grid analysis with the full-load activity at 140 MHz (64.02 mW with the banks,
``make ir-estimate``). It takes the metal resistances of the technology LEF and
leaves out the TopVia2 arrays and the chip grid itself, so it is an estimate
of the block's own share.

.. list-table:: Static drop with the feed at chip strap crossings, 140 MHz, estimate (make ir-estimate)
   :header-rows: 1

   * - Chip straps on TopMetal2
     - ``VDD``, mV
     - ``VSS``, mV
   * - whole straps fed
     - 0.69 (0.06%)
     - 0.67 (0.06%)
   * - every 100 um
     - 0.69 (0.06%)
     - 0.67 (0.06%)
   * - every 200 um
     - 0.73 (0.06%)
     - 0.70 (0.06%)
   * - every 400 um
     - 0.81 (0.07%)
     - 0.94 (0.08%)
   * - every 800 um
     - 1.43 (0.12%)
     - 1.59 (0.13%)
   * - along the north and south edges only
     - 2.46 (0.21%)
     - 2.54 (0.21%)
   * - along the north edge only
     - 7.80 (0.65%)
     - 7.95 (0.66%)
   * - along the south edge only
     - 5.94 (0.50%)
     - 5.91 (0.49%)

The block stays within its 12 mV share with any chip grid whose TopMetal2
straps cross each of the block's straps at least once, even along one edge
alone. Within half that share (6 mV) it needs chip straps at both ends of the
block, along the south edge, or at a pitch of 800 um or less. A chip grid at a
pitch of 200 um keeps the block near 0.7 mV (0.06%), and its TopVia2 arrays
and own straps then have the rest of the 36 mV.

Release 1.1
-----------

Release 1.1 is release 1.0 with the ``saturated`` flag in bit 57 of the peak
word (the interface document, Results), brought into the routed 1.0 layout.
At its release commit ``0a72d02``, ``make rel-views`` builds its views under
``build/tof_hist_1_1/views``, and ``make rel-checks`` runs the view check and
the other own checks on it (run 13, release 1.1). For the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.0
   * - Result word
     - Peak words carry ``saturated`` in bit 57, in both words of a channel.
       Calibration words and every other field are unchanged.
   * - Pins and abstract
     - None: the LEF is byte for byte that of release 1.0, with the same
       outline, pins and layers.
   * - Scan chains
     - Chains 1, 3 and 4 are 3, 4 and 5 flip-flops longer (table above).
   * - Timing models
     - The same arcs. ``res_data[57]`` keeps its arc from ``clk``, within
       1 ps of release 1.0. The early clock latency of ``clk`` is 67 ps
       lower at slow, since one new flop is clocked from a gate's output net.
       Port budgets, port register latency (1.82 ns mean at slow) and
       insertion delay (1.998, 1.237 and 0.800 ns) are as before.
   * - Power
     - 21.644 mW at full load, 7.245 mW (33.5%) with two channels, 1.143 mW
       (5.3%) in idle, on the workloads above. Banks, IR drop and supplies
       are unchanged.
   * - Timing
     - Worst setup and hold slack of every mode and corner as in release 1.0.

Release 2.0
-----------

Release 2.0 is a new layout of the release 1.1 function on the same outline
and pins, signed off at 140 MHz and at 115 MHz (run 15, release 2.0). Its
views are those described above. For the chip, against release 1.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 1.1
   * - Core clock
     - 7.14 ns (140 MHz) or 8.70 ns (115 MHz), one layout for both. Port
       budgets in nanoseconds are unchanged.
   * - Pins and abstract
     - The outline, pin names, directions, layers, shapes and order of the
       release 1.0 LEF. Only the pins' antenna figures differ.
   * - Latency
     - ``readout_cycles`` is 4,129 (4,125 before). ``reg_ack`` follows one
       ``clk`` edge later; at 7.14 ns after the fourth ``reg_clk`` edge, at
       8.70 ns after the fourth or fifth. The result stream's and the event
       inputs' cycle behaviour is unchanged.
   * - Scan chains
     - 1,078 flip-flops on chains 0 to 5, 1,079 on chain 6, 69 on chain 7.
   * - Insertion delay
     - 1.651 to 1.859 ns at slow, 1.027 to 1.155 ns at typical and 0.675 to
       0.762 ns at fast for the registers (1.766 to 1.998, 1.086 to 1.237 and
       0.704 to 0.800 ns in release 1.0); port registers' mean 1.69, 1.08 and
       0.73 ns.
   * - Power
     - 25.776 mW at full load at 140 MHz, 35.0% with two channels and 8.5% in
       idle; 21.165 mW, 35.0% and 8.6% at 115 MHz. Banks 38.245 mW at 140 MHz.
   * - IR drop
     - 0.65 mV (0.05%) in the sign-off at 140 MHz.
   * - Timing models
     - Written at 7.14 ns. A top at 115 MHz reads the same arcs against its
       own period.

Release 2.1
-----------

Release 2.1 is release 2.0 with the bank access rule of the specification
(Update unit, Bank access rule (release 2.1)), brought into the routed 2.0
layout (run 16, release 2.1). At its release commit ``56d3b29``, ``make
rel-views`` builds its views under ``build/tof_hist_2_1/views``, and ``make
rel-checks`` runs the view check and the other own checks on them. For the
chip, against release 2.0:

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 2.0
   * - Function
     - None at the ports or registers. Every result bit, latency,
       ``readout_cycles`` (4,129) and the event rate are those of 2.0.
   * - Pins and abstract
     - None: the LEF is byte for byte that of release 2.0.
   * - Scan chains
     - Unchanged: six chains of 1,078 flip-flops and one of 1,079 on ``clk``,
       69 on ``reg_clk``. After a scan test, ``rst_n`` must be released again
       so that the sweep clears the banks.
   * - Timing models
     - The same pins, arcs and table shapes as 2.0, with other values (not
       compared value by value). The view check holds them to the 2.1
       layout within 8 ps. Worst setup at 7.14 ns +0.162 ns, at 8.70 ns
       +1.722 ns, hold +0.074 ns at fast.
   * - Insertion delay
     - 1.850, 1.149 and 0.758 ns at slow, typical and fast. Both clock pins
       of each bank are on one net.
   * - Power
     - 26.059 mW at full load at 140 MHz, 34.3% with two channels, 7.8% in
       idle; 21.396 mW, 34.4% and 7.8% at 115 MHz. Banks 37.020 mW at
       140 MHz, since 3.7% of the bank reads at full load are not made.
   * - IR drop
     - 0.686 mV (0.06%) in the sign-off at 140 MHz. The estimates with a chip
       grid above were made on the release 2.0 layout. On the 2.1 layout
       (``make ir-estimate`` with its build) each feed gives within 0.05 mV
       of them: 0.74 mV with whole straps fed, 1.43 and 1.60 mV at 800 um,
       7.76 and 7.92 mV along the north edge alone.

Release 3.0
-----------

Release 3.0 is a new layout, from synthesis, of the release 2.1 function,
with spare cells for fixes after tape-out (the specification, Spare cells).
The chip places it in the site of release 2.1. For the chip, against release
2.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 2.1
   * - Function, ports and registers
     - None.
   * - Pins, outline and abstract
     - None: the pin positions, outline and abstract of 2.1, in the same site.
   * - Scan chains
     - The spare flops join the chains, 40 of them on ``clk`` and one on
       ``reg_clk`` (table above).
   * - Spare cells
     - 445 cells, 6,345 um2 over the core, so that a fault found after
       tape-out can be fixed in the metal and via masks alone, with no cell
       added, removed or moved.

Release 3.1
-----------

Release 3.1 is release 3.0 with the channel mask, made on the routed 3.0
layout with metal and via changes alone. For the chip, against release 3.0:

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 3.0
   * - Function and registers
     - ``CTRL`` bits 15:8 hold a mask, one bit per channel, cleared by
       ``rst_n`` and kept through ``reg_rst_n`` alone, and copied at each
       frame's opening. A masked channel's events are counted in
       ``DROPPED[c]``, and its bank is still cleared and read, so its result
       words still leave (the interface, Channel mask).
   * - Firmware
     - ``CTRL`` is written whole from a firmware copy and never read,
       modified and written back, because bit 0 reads as a pending start and
       a write-back of it can start a frame that nobody asked for. Bit 0 is
       set only in a write meant to start a frame.
   * - Masks
     - Metal1 to Metal5 and Via1 to Via4 change. TopMetal1, TopMetal2 and
       every base layer are those of 3.0 (``make gds-layers``).
   * - Ports, pins, outline and abstract
     - None: the LEF is that of 3.0 byte for byte.
   * - Timing models
     - The same pins, arcs and timing types. Worst setup inside the block at
       7.14 ns is +0.127 ns.
   * - Scan chains
     - None: 16 spare flops now hold the mask and its frame copy in their
       3.0 places in the chains.
   * - Power and latency
     - Within 0.01 mW of 3.0 with no mask set; latencies unchanged.

Release 4.0
-----------

Release 4.0 is a new layout, from synthesis, of the release 3.1 function, laid
out for power. The chip places it in the site of release 3.1. For the chip,
against release 3.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Change from release 3.1
   * - Function, ports and registers
     - None: the channel mask is synthesized with the rest of the logic.
   * - Pins, outline and abstract
     - None: the abstract equals that of 3.1 but for antenna figures, and the
       timing models have the same pins, arcs and timing types
       (``make views-compare``).
   * - Scan chains
     - The ``clk`` chains hold 16 flops more: 1,061 in chains 0 to 5, 1,062 in
       chain 6, and 70 in chain 7 on ``reg_clk`` (table above).
   * - Spare cells
     - A full set of 41 spare flops again, and each cluster and the register
       block has a clock gate with its ``GATE`` tied low and a free tie-high
       beside it. A metal-only change that takes a spare flop moves that
       ``GATE`` to the tie-high (specification, Spare cells).
   * - Power
     - Standard cells at the typical corner over the bench's windows: full
       load 22.889 mW at 140 MHz and 18.793 mW at 115 MHz, two channels 8.545
       and 7.019 mW, idle 2.273 and 1.873 mW, against 26.087, 9.577 and
       2.841 mW at 140 MHz on 3.1. The banks take the same.
   * - Clock and latency
     - Insertion delay 2.257 ns at the slow corner (1.893 ns on 3.1), with
       port budgets met and latencies in cycles unchanged.

The 1,024-bin build, ``tof_hist_1k``
------------------------------------

``tof_hist_1k`` is a second hard block from the same RTL with 1,024 bins per
channel in 1024x16 banks. Release 6.0's layout serves two grades, 125 MHz
(8.00 ns) and 115 MHz (8.70 ns), in release 5.0's site with the same pins and
firmware. ``make LEVEL=tof_hist_1k views`` builds its views under
``build/tof_hist_1k/views``, named ``tof_hist_1k.gds``, ``.lef``,
``_slow.lib``, ``_fast.lib``, ``.v``, ``_slow.spef``, ``_fast.spef``,
``_func.sdc`` (also as ``.sdc``), ``_func_115.sdc`` and ``_shift.sdc``. The
timing models are written at 8.00 ns, one corner a session, and the
constraints are those of the 125 MHz grade; ``_func_115.sdc`` gives them at
8.70 ns. ``make LEVEL=tof_hist_1k view-check`` holds the views to the routed
layout at each grade, and ``make LEVEL=tof_hist_1k views-compare`` holds
every view but the GDS to release 6.0's byte for byte, and so the abstract,
beyond its antenna figures, and the models' pins and arcs to release 5.0's. Figures below are from run 22.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tof_hist_1k``, against the 512-bin build
   * - Outline
     - Die 2462.40 x 1549.80 um (512 bins: 2069.76 x 1304.10 um), core at
       9.60 and 11.34 um from its edges. Signals on Metal2 to Metal5,
       ``VDD`` and ``VSS`` on TopMetal1 straps over the core height.
   * - Pins
     - The same ports and sides: events along the south edge under their
       bank columns in channel order, ``ev_shot`` at the middle; results,
       register port, clocks, resets and scan on the north edge, ``clk`` at
       the middle, the result stream centred at a quarter of the width and
       the register port at three quarters.
   * - Budgets and timing
     - The port budgets of the 512-bin build in nanoseconds. Setup keeps
       +0.345 ns at 8.00 ns and +1.045 ns at 8.70 ns at the slow corner,
       hold +0.098 ns (func) and +0.076 ns (shift) at the fast corner.
   * - Insertion delay of ``clk``
     - As in Clocks and latency. The banks' clock pins run 0.693 to 0.916 ns
       ahead of their read registers at the slow corner.
   * - Function
     - 1,024 bins, readout of 8,192 reads (``readout_cycles`` 8,225), clearing
       of 1,024 cycles after ``rst_n``, bin bit 9 in bit 47 of the peak word
       (interface, The 1,024-bin build).
   * - Scan chains
     - 1,071 flops in chain 0, 1,072 in chains 1 to 6, 70 in chain 7 on
       ``reg_clk`` (``doc/scan_chains.csv``, column
       ``tof_hist_1k``).
   * - Spare cells
     - 39 clusters and the register block, each behind its own gate, 775
       cells (``doc/spares_1k.csv``); ``spare_22`` is clocked from
       ``reg_clk``. Every cell lies within 196 um of a cluster.
   * - Power, typical corner
     - Standard cells over the bench's windows of 74,391 cycles at each
       grade's clock: full load 21.127 mW at 125 MHz and 19.430 mW at
       115 MHz, two channels 8.320 and 7.654 mW (39.4%), idle 2.546 and
       2.344 mW (12.1%); 99.3% of flops behind clock gates. The workloads are
       the 512-bin build's frames, all eight channels at an event a cycle for
       full load, channels 0 and 1 alone for two channels, no frame for idle.
       The banks take 41.7 and 38.3 mW at full load. The sign-off's power at
       125 MHz is 53.33 mW with the banks (48.88 mW at 115 MHz).
   * - IR drop
     - 0.538 mV (0.045%) static at the sign-off's power at 125 MHz; with the chip
       feeding the straps from its north edge alone, at most 6.67 mV (0.56%).
