Channel mask on the spare cells (release 3.1)
=============================================

Release 3.1 adds a channel mask in ``CTRL`` bits 15:8, one bit for each
channel, reset to 0 and copied at the opening of each frame with the other
frame settings. An event of a masked channel is not histogrammed and is
counted in ``DROPPED[c]``. The channel's bank is still cleared and read, and
its result words still leave. The change is made on the routed release 3.0
layout with its spare cells only, so no cell is added, removed or moved and
only the metal and via masks change. ``make mask-fit`` derives the fit below
from the routed netlist and DEF and checks it (``scripts/mask_fit.py``).

Logic
-----

For channel c and CTRL bit b = 8 + c:

.. code-block:: text

   ctrl_mask_next[c] = ctrl_write ? access_wdata[b] : ctrl_mask[c]
   read_input[b]     = read_input_3_0[b] | (address_ctrl & ctrl_mask[c])
   frame_mask[c]     = opening ? ctrl_mask[c] : frame_copy[c]
   accept_window[c]  = accept_window & ~frame_mask[c]

``ctrl_mask[c]`` is the CTRL bit, and ``frame_copy[c]`` loads ``frame_mask[c]``
on every edge. ``read_input_3_0[b]`` is the input of the register file's first
read stage (``setting_value[b]``), which is 0 for address ``CTRL`` in
release 3.0. ``opening`` is the armed state with the shot sampled, and the
accept window is acquire or tail, or ``opening``. All sixteen flops are spare
scan flops on the ungated ``clk`` with the core's synchronized reset, so the
mask reads 0 after reset and the scan chains keep their lengths.

Placement put each front end's acceptance cells at the southern edge of the
central band (y 546 to 576 um, x 830 to 1550 um), near the frame controller,
and not at the event pins, so the mask wires stay short and the clusters of
the south band are not needed. The accept window enters
each front end at two cells. One is a NAND with the registered valid whose
output is the accept (low true), which feeds F1 valid and the enables of the
F1 and channel gates. The other forms the drop term of the drop counter's
gate enable. The accept gate of the change (a NOR of the inverted window and
``frame_mask[c]``) takes the place of the window at the first cell, and its
inverse at the second, so a masked event is dropped and counted and the
channel's clock stays off for it.

Existing nets
-------------

The nets are found from named registers by their function, confirmed on every
input combination of their cone.

.. list-table::
   :header-rows: 1

   * - Signal
     - Nets in the 3.0 netlist
     - Loads before and after
   * - Write (``access`` and ``access_we``)
     - ``_03230_``
     - 6, 7
   * - Address ``CTRL`` (``access_addr`` zero)
     - ``_04312_``
     - 4, 6
   * - Write to ``CTRL``
     - none, made by the write strobe below
     -
   * - Write data bit b
     - ``u_reg_file.access_wdata[b]``
     - 5 or 6, one more
   * - ``opening``
     - ``_03331_``, ``net6749`` (of 44 copies)
     - 2, 8 and 3, 5
   * - Accept window, inverted
     - ``_03421_``, ``net9431``
     - 1, 8 and 2, 2
   * - Read input bit b
     - ``net9800``, ``net9780``, ``net9620``, ``net9779``, ``net9856``,
       ``net9793``, ``net9799``, ``net9806`` (bits 8 to 15, hold buffer
       outputs)
     - 1, 1
   * - Accept of channel c, low true
     - ``_04207_``, ``_04205_``, ``_04211_``, ``_04209_``, ``_04215_``,
       ``_04213_``, ``_04219_``, ``_04217_`` (channels 0 to 7)
     - unchanged
   * - Drop counter gate enable of channel c
     - ``_03425_``, ``_03432_``, ``_03437_``, ``_03442_``, ``_03448_``,
       ``_03452_``, ``_03456_``, ``_03459_``
     - unchanged

No net carries a write to ``CTRL``, because its registers take it as two
clock gates in series (the storage gate on write and the CTRL gate on the
address). The address decode ``_04312_`` has room for only four more loads
under the fanout limit of 8, so the read gates take it through a spare
buffer. The window nets ``net4201`` and ``net9562`` lose all their loads to the
change, and their drivers stay in place without a load.

Cells
-----

.. list-table:: Elements, with the nets they join and their longest new wire
   :header-rows: 1

   * - Element
     - Cell
     - Joins
     - Longest wire
   * - CTRL write strobe (low true)
     - ``spare_rf_nand2_3``
     - ``_03230_``, ``_04312_``
     - 244 um
   * - Address CTRL buffer
     - ``spare_13_buf4_0``
     - ``_04312_``
     - 260 um
   * - Register, bit b
     - flop
     -
     - 32 um
   * - Write mux
     - mux2, the strobe on S
     - write data bit
     - 227 um
   * - Read gate
     - a21oi
     - read input bit, as B1
     - 309 um
   * - Read inverter
     - inv, or a nand2 or nor2 with both inputs joined
     - takes the register's read stage D pin
     - 304 um
   * - Frame copy
     - flop
     -
     - 32 um
   * - Load mux
     - mux2
     - ``opening`` on S
     - 237 um
   * - Accept gate, channel c
     - nor2
     - inverted accept window, takes the accept NAND's window pin
     - 598 um
   * - Drop inverter, channel c
     - inv, or a nand2 or nor2 with both inputs joined
     - takes the drop term cell's window pin
     - 431 um

.. list-table:: Spare cells per bit
   :header-rows: 1

   * - Bit
     - Register
     - Write mux
     - Read gate
     - Read inverter
     - Frame copy
     - Load mux
     - Accept gate
     - Drop inverter
   * - 8
     - ``rf_flop_5``
     - ``rf_mux2_13``
     - ``rf_a21oi_3``
     - ``rf_inv_6``
     - ``12_flop_0``
     - ``12_mux2_0``
     - ``12_nor2_0``
     - ``13_inv_0``
   * - 9
     - ``rf_flop_0``
     - ``rf_mux2_8``
     - ``rf_a21oi_4``
     - ``rf_inv_4``
     - ``13_flop_0``
     - ``13_mux2_0``
     - ``13_nor2_0``
     - ``rf_inv_1``
   * - 10
     - ``rf_flop_7``
     - ``rf_mux2_3``
     - ``rf_a21oi_0``
     - ``14_inv_0``
     - ``rf_flop_1``
     - ``rf_mux2_0``
     - ``rf_nor2_1``
     - ``rf_nand2_2``
   * - 11
     - ``rf_flop_6``
     - ``rf_mux2_2``
     - ``rf_a21oi_6``
     - ``rf_inv_3``
     - ``rf_flop_11``
     - ``rf_mux2_14``
     - ``13_nor2_1``
     - ``rf_inv_2``
   * - 12
     - ``rf_flop_12``
     - ``rf_mux2_7``
     - ``rf_a21oi_5``
     - ``rf_inv_7``
     - ``rf_flop_2``
     - ``rf_mux2_15``
     - ``rf_nor2_0``
     - ``rf_nand2_0``
   * - 13
     - ``rf_flop_4``
     - ``rf_mux2_1``
     - ``rf_a21oi_1``
     - ``rf_inv_0``
     - ``rf_flop_13``
     - ``rf_mux2_6``
     - ``rf_nor2_3``
     - ``14_inv_1``
   * - 14
     - ``rf_flop_3``
     - ``rf_mux2_9``
     - ``rf_a21oi_7``
     - ``rf_inv_5``
     - ``rf_flop_9``
     - ``rf_mux2_5``
     - ``14_nor2_0``
     - ``14_nor2_1``
   * - 15
     - ``rf_flop_10``
     - ``rf_mux2_4``
     - ``14_a21oi_0``
     - ``14_nand2_0``
     - ``rf_flop_15``
     - ``rf_mux2_10``
     - ``rf_nor2_2``
     - ``rf_nand2_1``

Cell names drop the ``spare_`` prefix. The change makes 147 connections with
18.5 mm of wire in all, measured as the Manhattan distance between the centres
of the two cells, or to the nearest cell on a joined net. The longest is
598 um, from the accept gate of channel 2 to its accept NAND, and no
connection needs a buffer. ``build/tof_hist/mask_fit.txt`` lists every
connection with its pin, net and length, and the new nets' names.

Opening edge
------------

The frame copy loads on the edge after the one that samples the opening shot,
as the other frame settings do. The event sampled on the opening edge is
judged in the cycle in which ``opening`` is high, one edge before the copy
holds the frame's value, so acceptance takes the load mux output and not the
copy (DR-26). In that cycle the mux passes the CTRL bit, and from the next edge
on the copy. A CTRL write on the opening edge therefore masks the opening
event and the rest of the frame alike, and a write on any later edge leaves
the frame as it is. No cell is added for this, since the load mux is the one
that loads the copy. When channel 3's accept gate takes the copy instead
(``make mask-fit-cases``), the function check fails at the channel's F1
valid and at the enables of its F1 and drop counter gates. The channel gate's
enable does not change, because ``opening`` opens that gate anyway.

Limits
------

A connection longer than 600 um takes a spare ``sg13g2_buf_4``. At the
platform's signal wire capacitance of 0.173 fF/um, 600 um with a pin is
about 0.107 pF, which the weakest spares of the change (``nor2_1`` and
``a21oi_1`` rising) drive in 1.1 ns with a 1.4 ns transition at the slow
corner, within the Liberty's 2.5 ns transition limit. A joined net may not
exceed the fanout limit of 8 of the constraints. With a limit of 500 um the
fit needs two buffers on one connection (clusters 12 and 11), and at 400 um
the buffers of the central band run out.

Left over
---------

.. list-table::
   :header-rows: 1

   * - Kind
     - Made
     - Used
     - Left
     - Left in the register block
   * - flop (one of them on ``reg_clk``)
     - 39
     - 16
     - 23
     - 2
   * - mux2
     - 39
     - 16
     - 23
     - 2
   * - nand2
     - 50
     - 5
     - 45
     - 0
   * - nor2
     - 50
     - 9
     - 41
     - 0
   * - inv
     - 54
     - 11
     - 43
     - 0
   * - a21oi
     - 31
     - 8
     - 23
     - 1
   * - xor2, o21ai
     - 23 each
     - 0
     - 23 each
     -
   * - buf4
     - 23
     - 1
     - 22
     -

Only the register block and the central clusters 12, 13 and 14 give cells.
The south band's clusters 00 to 07 and the north band's 17 to 22 are untouched,
and a later change near the register file will have to take its gates from
the central clusters.

Checks
------

``make mask-fit`` fails when an assigned spare is missing from the netlist,
already connected (inputs off its ties or an output in use), taken twice or,
for a flop, not clocked from ``clk``, and when a cluster would give more cells
of a kind than ``flow/spares.tcl`` makes. It then compares every data pin of a flop, clock
gate and bank and every output port of the changed netlist with the routed
one on 3,072 random patterns. The 147 endpoints that the change reaches are also
compared on every input combination where their cone has at most 20 inputs
(131 of them). All must keep their function except the 56 that the change
gives a new one (register, frame copy and read input of each bit, F1 valid,
F1 gate, channel gate and drop counter gate of each channel), 40 of which
were checked on every input combination. ``make mask-fit-cases`` shows the
check failing on a spare taken twice, a flop on ``reg_clk``, a write data bit
on the wrong net, acceptance on the frame copy and a register block short of
one mux2.

The timing of the changed paths was not checked, nor was the routing of the
metal change. The longest of those paths run from ``opening`` through the load
mux, up to 598 um of wire and the accept NAND into the enable of the channel
gate, which sees the clock early.
